r12_closure: trim stage with output buffers off repeater detours, sizing, weak-driver buffers and margins
========================================================================================================

RTL 4f32d0e (frozen). Each layout here is ``make gds`` on 8 threads on a copy of run
r11_closure's build folder up to its ECO database (6_eco.odb, the committed flow's; the
hashes of every earlier stage matched the committed inputs), so only the trim stage,
its shift and slow sessions, its route and the GDS ran again. Each was then read by the
whole ``signoff run signoff/pollucite_hbb.toml -j 6`` with the pending rows of run
r11_closure. The sign-off runs were made from a worktree outside the project's home, so
their lock check had nothing to compare (N/A); every other check ran.

* r12: the trim stage of commit 2feac2d.
* r12b: the trim stage of commit cf8b272.
* r12c: the trim stage of commit 845e648 (isolation buffers, sizing margin 0.2 ns); no
  sign-off run.

Changes and why
---------------

Each comes from run r11_closure's sign-off (r11b) or from r12's and r12b's.

* Output buffers behind detours (flow/eco_trim.tcl). The four failing DFI outputs of
  r11b (dfi_wrdata_p0[30] worst, -0.496 ns at ss) came from registers beside their
  ports whose Q also feeds the core; repair had put the output buffer at the end of
  three buf_16 repeaters that ran about 700 um into the core and back, 2.1 ns after the
  register's clock pin. The output buffer now moves onto the register's net. In r12 the
  rule took every output buffer behind a register within 100 um (116 outputs), and
  u_dfi.wrdata_q[21], whose one repeater stood beside the port and shielded it from the
  register's loads 600 um away, then drove them and its output buffer at 1.07 ns of
  slew; from r12b on, a chain moves only when one of its repeaters stands more than
  100 um from the output buffer (66 outputs). In r12b u_dfi.wrdata_q[27] and [21] still
  drove loads 300 to 600 um away at 1.02 to 1.14 ns once the output buffer had joined
  their nets; from r12c on those loads get a buf_8 of their own beside the register.
* Sizing on short setup paths. r11b's 27 remaining setup endpoints held no delay
  cells. Each combinational cell of drive 4 or less on the worst path of an endpoint
  short of a margin at ss takes the next larger size when that gains the endpoint and
  keeps hold through the cell. repair_timing's own sizing (``-sequence sizeup``) stopped
  in this session with a segmentation fault in the global router's callback
  (GRouteDbCbk::instItermsDirty), with and without ``set_routing_layers``, so the stage
  sizes by itself. Margin 0.05 ns in r12, 0.1 ns in r12b, 0.2 ns in r12c, and 0.1 ns
  again in the committed flow (5cd6936), after r12c.
* Buffers at weak drivers, and margins. r11b's 27 slew pins (1.00 to 1.10 ns) and its one
  SRAM output (28.66 fF) lay on nets that read under the limits on the ECO's
  parasitics. A net is now taken at 0.9 ns of slew, or when an SRAM output's net carries
  over 90% of 27.56 fF, and a standard cell whose own output breaks the limit gets a
  buf_8 beside it. In r12 such a buffer behind u_rret_fifo.storage[3][43] left a scan
  link 0.004 ns short of hold at ff, so from r12b on a weak driver keeps its net when its
  paths have under 0.2 ns of hold at tt and ff (or of setup at ss). The scan_mode port's
  buffer, a buf_8 that drove ten split buffers over 600 um at 1.05 ns in r12, is a buf_16
  from r12b on.
* Diode rounds (flow/route.mk). r12 left one net on met4 over the antenna ratio after
  the trim route's two diode rounds; the trim route now has up to four.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step (flow's view, fast mode, ss)
     - r12
     - r12b
   * - Delay-cell trim
     - 31 cells, 110 steps undone for hold; -1.71 ns before
     - the same
   * - Output buffers moved, repeaters removed
     - 116, 110
     - 66, 59
   * - Sizing
     - 39 cells (100 tries); -0.17 ns, TNS -0.40 ns
     - 57 cells (133 tries); -0.17 ns, TNS -0.40 ns
   * - Driver buffers, split buffers
     - 471, 594 (10 weak drivers left for setup)
     - 471, 595 (11 weak drivers left, 2 of them for hold)
   * - After legalization
     - -0.17 ns (TNS -0.64), hold +0.01 ns; 1,874 nets to route
     - -0.17 ns (TNS -0.56), hold +0.01 ns; 1,863 nets to route
   * - Route
     - 0 violations after five iterations; two diode rounds, 1 net left
     - 0 violations; diode rounds of 151, 7 and 6 diodes, 0 nets left
   * - Final extraction
     - -0.16 ns (TNS -0.52), hold -0.00 ns, 11 slew / 0 capacitance misses
     - -0.17 ns (TNS -0.62), hold 0.00 ns, 7 / 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - r12
     - r12b
   * - Verdict
     - SIGNOFF FAIL, 25 passed; failed antenna, slack, record; open electrical
     - SIGNOFF FAIL, 26 passed; failed slack, record; open electrical
   * - Setup, fast mode, ss (internal)
     - -0.020 ns, 1 of 20,721 endpoints (u_pb.u_stream.last_word to stream_index[3])
     - -0.012 ns, 1 of 20,721 (the same path)
   * - Setup, fast mode, ss (outputs)
     - met; the pending row fails for having no miss under it
     - met, the same
   * - Hold
     - -0.004 ns at ff in every mode, 1 endpoint (u_rret_fifo.storage[3][43] to u_pb.u_tags.line_tag[0][231] SCD)
     - met
   * - Antenna
     - 1 net (net19855 on met4, at u_pb.u_data.skid_data[61] SCD, ratio 3,784 against 3,487)
     - 0 nets
   * - Slew / capacitance at ss
     - 11 pins (worst place5986/A 1.183 ns, on u_dfi.wrdata_q[21]'s net) / 0
     - 7 pins (worst place5980/A 1.136 ns, on u_dfi.wrdata_q[27]'s net) / 0
   * - DRC, LVS, routing, clocks
     - clean, pass
     - clean, pass
   * - Wire, cell area, power
     - 6.41 m, 603,150 um2, 109.35 mW
     - 6.41 m, 603,630 um2, 109.36 mW

"record" fails because the record in runs/signoff.csv (r11b, -0.496 ns) differs from
the new figures by more than its tolerance; these runs were not recorded.

r12c
----

``make gds`` with the trim stage of 845e648 on the same ECO database: 66 output buffers
moved, 62 isolation buffers behind their registers, 94 cells sized (207 tries, against
57 in r12b), 475 driver and 590 split buffers, 2,000 nets routed. The final extraction
in the flow's view read -0.99 ns (TNS -2.36 ns), hold +0.03 ns, 2 slew and 0
capacitance misses. The worst path runs from dfi_rddata_p1[30] through the ECO's hold
delay cells to u_dfi.fill_wdata[62], three of them driving 55 to 63 fF; the stage had
made 44 size steps on paths into u_dfi.fill_wdata (23 in r12b). The cause was not traced
further, and the committed flow returns to the 0.1 ns margin of r12b with the isolation
buffers of r12c. That combination was first run in run r13_release.
