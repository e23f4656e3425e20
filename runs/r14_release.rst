r14_release: sizing on the trimmed route, release 1.1
=====================================================

RTL 4f32d0e (frozen). ``make signoff`` on 8 threads in a fresh clone of the project with
its build folder linked to an empty folder, so that every stage from synthesis on was
built anew. Every file that the run read is that of commit ff4f57a, as set out under
"How the run went". Its final database is release 1.1. Two changes to the core clock
tree were also tried at the tree stage on the same placement; neither was kept.

How the run went
----------------

* 23:59:35: ``make signoff`` started on a clean clone of 6bd21d9 (release 1.0's flow).
  Every stage up to the trim stage gave the figures of run r13_release again (33,178 cells
  after synthesis; trim stage: 31 delay cells trimmed, 57 cells sized in 133 tries;
  flow's view after the trim route -0.63 ns, TNS -1.41 ns, hold +0.03 ns).
* 01:35:33, when the trim stage was complete and the GDS stage had begun: ``make`` was
  stopped, the clone fast-forwarded to a3694fe, which adds the sizing stage between the
  trim stage and the GDS (flow/eco_size.tcl, flow/route.mk, flow/final.tcl; no earlier
  stage reads them), and ``make gds`` run: every earlier stage was up to date by its
  input hashes, so only the sizing stage and the GDS ran.
* 01:45:25 to 02:02:53: ``signoff run signoff/pollucite_hbb.toml --record -j 14`` on the
  final database, with the fast-mode setup row taken out of signoff/pending: SIGNOFF
  PASS, 29 passed. runs/signoff.csv and signoff/pending of commit ff4f57a are what it
  wrote and read.
* 02:15:01: the clone fast-forwarded to ff4f57a and ``make signoff`` started; every
  stage was up to date, so it ran the sign-off run and the own checks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Flow's view (fast mode, ss) and notes
   * - Synthesis, floorplan, scan, grid
     - 00:00:29, 00:00:43
     - 33,178 cells after synthesis
   * - Placement (global, detailed)
     - 00:11:16
     -
   * - Clock tree and its hold sessions
     - 00:16:00
     -
   * - Global and detailed route
     - 00:34:34
     -
   * - ECO rounds 1 and 2
     - 00:50:36, 01:14:03
     - -1.71 ns (TNS -17.72), hold +0.01 ns, as in run r13_release
   * - Trim stage
     - 01:33:34
     - -0.63 ns (TNS -1.41), hold +0.03 ns, as in run r13_release
   * - Sizing stage
     - 01:41:36
     - 21 endpoints under 0.05 ns; 4 cells sized up in 20 tries, among them _41900_
       (nor2_2 to nor2_4), which took u_pb.u_stream.stream_index[3] from -0.016 to
       +0.070 ns on the trimmed route's parasitics; 9 nets routed to 0 violations, 0
       antenna nets
   * - Final extraction, GDS
     - 01:44:59
     - -0.63 ns (TNS -1.54), hold +0.03 ns, 0 slew and 0 capacitance misses (the flow's
       view of u_dfi.fill_wdata[62] from dfi_rddata_p1[30], which sign-off reads met)

The sizing stage's first reading of stream_index[3] (-0.016 ns) is the figure that
sign-off gave run r13_release for the same endpoint, so the flow's and sign-off's
extraction agree on that path. The 20 fill_wdata endpoints that the flow reads under
0.05 ns (down to -0.628 ns) have no cell of drive 4 or less that the sizing may take
(delay cells and input buffers); sign-off reads every one of them met. The cause of that
difference was not traced.

Sign-off
--------

Figures of the ``--record`` run (SIGNOFF PASS, 29 passed; not applicable: frozen,
rebuilt, levels, faults, record): setup in fast mode at ss +0.024 ns
(u_pb.u_stream.last_word to u_pb.u_stream.stream_index[4]), outputs +0.197 ns
(dfi_frequency[0]); fast mode at tt +1.708 ns and ff +2.206 ns; slow mode +0.330 ns
and shift mode +6.177 ns at ss; hold +0.028 ns at ff. Clocks pass: port skew at ss
0.188 (core), 0.316 (hb_ck), 0.391 ns (ring_ck) and 0.836 ns (scan_ck in shift),
clock-pin slew 128.7 ps at tt. No pin over the slew or capacitance limit at any corner
(worst slew 0.859 ns at u_wcb.u_data.u_w0.u_macro/addr0[2], worst capacitance 24.77 fF at
u_wcb.u_data.u_w0.u_macro/dout0[26]). Antenna 0 nets; routing 0 violations, 0 opens, 0
shorts of 46,245 signal nets; DRC pass; LVS pass. Wire 6.41 m; cell area 604,437 um2;
power 109.4 mW (workload, fast mode, tt, with the SRAM estimates); IR drop 0.157% on VDD
and 0.175% on VSS.

The worst fast-mode setup path at ss in the ``--record`` run's report (sign-off's
lines, fast mode, ss_100C_1v60)::

  Startpoint: u_pb.u_stream.last_word$_DFFE_PN0P_
  Endpoint: u_pb.u_stream.stream_index[4]$_DFFE_PN0P_
                    0.1571    0.0061    3.9644 ^ u_pb.u_stream.last_word$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                       14.1788   data arrival time
                    0.1374    0.0016   15.0232 ^ u_pb.u_stream.stream_index[4]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                             -0.3600   14.6632   clock uncertainty
                                       14.2028   data required time
                                        0.0240   slack (MET)

The launch register's clock arrives 0.94 ns after the capture register's, which is the
core tree's skew working against this path.

The sign-off run inside ``make signoff`` (``--out build/signoff/full``, 02:15:01 to
about 02:37, DRC the longest at 1,224 s): SIGNOFF PASS, 30 passed, record among them;
not applicable: frozen, rebuilt, levels, faults.

Own checks
----------

In ``make signoff``, after its sign-off run, on the final database, its extracted
parasitics and its netlist (ended 03:11:43; ``make signoff`` took 56 minutes 42 seconds
with every flow stage up to date, with a CI run beside it for ten minutes):

* clock-tree FAIL: core 4.361 ns in fast mode and 4.379 ns in slow mode against 3.5 ns,
  skew 1.487 ns against 0.6 ns (latest u_pb.u_tags.line_tag[2][190], earliest
  u_dram_ctl.drain_complete), 5,452 sinks; hb_ck 2.530 ns, skew 0.417 ns, met.
* idle-power PASS: 3.493 mW idle (window 12.0 to 19.8 us with one refresh, one
  power-down exit and one entry) against 67.373 mW sustained read, 5.2%, tt, standard
  cells.
* mux-phase (RTL) PASS: no phase under 6.0 ns at six offsets, both switches.
* mux-phase-gates FAIL: ss 5.966 ns high and 6.034 ns low, ff 5.998 ns high and 6.002
  ns low, the same at all six offsets, in both switches and in steady fast mode.
* utilization PASS: 51.47% of the core (cells 552,665 um2, taps 48,190 um2, macros
  1,897,943 um2).
* scan-flush PASS: all eight chains, 4,004 shifts at 40 ns.
* fourstate PASS on the RTL and on the final netlist (3,899 samples each).
* mux-gating PASS: dfi_fast NAND setup 3.363 ns and hold 1.601 ns at ss, 4.848 ns and
  0.522 ns at ff; dfi_slow NAND 8.954 / 1.651 ns at ss.
* views: 19 views built in 216 s into build/views; doc/integration.rst gives their
  insertion delays.

``make signoff`` therefore exits non-zero (exit 2), as the clock-tree and
mux-phase-gates checks fail. The mux-phase-gates limit, read on gates, admits no
duty-cycle distortion at all: with 50% PHY clocks of 12 ns, any difference between the
rise and fall delays of the port buffer and NAND-NAND path puts one phase under 6.0 ns.
Sign-off's pulse-width check, which holds each clock pin to its cell's minimum, passes.

Clock tree trials at the tree stage
-----------------------------------

Both on the placement of this run (the same as run r13_release's), read by a script of
the session (not committed) at ss, fast mode, placement estimates, without derate, over
the 5,452 core sinks (earliest, 5th to 95th percentile, latest):

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest
     - 5% to 95%
     - Latest
   * - As built (flow of 6bd21d9)
     - 2.715 ns
     - 2.988 to 3.556 ns
     - 4.048 ns (u_pb.u_tags, in the south-west pocket)
   * - Placement blockage over the south-west pocket (floorplan and placement run again)
     - 2.765 ns
     - 2.979 to 3.841 ns
     - 4.456 ns (u_wcb.entry_data_q, at the west edge)
   * - A buffer at the centroid of each root buffer's part, one more feed buffer at each SRAM gate
     - 2.962 ns
     - 3.236 to 4.006 ns
     - 4.489 ns (u_pb.u_tags, in the pocket)

In the tree as built, the 207 sinks in the pocket beside the south macro row's west end
are all prefetch tag registers, at 3.53 to 4.05 ns under a group buffer of their own
there. Blocked, the pocket's cells went to the margins around the west region, beside
the write data FIFO's head, and the write buffer's entry registers there became the
latest sinks. The added buffers cost their own delay (a clkbuf_16 takes about 0.26 ns
at ss with a light load) and the far part's new buffer still drove the same spread of
group buffers, 0.75 ns. doc/plan.rst (Clock tree budgets) gives the conclusion.

What failed or went unchecked
-----------------------------

* The run was not one uninterrupted command: it was stopped once after the trim stage
  and continued at a3694fe, and ``make signoff`` then ran on the built stages at ff4f57a.
* The flow's view of the final database reads the u_dfi.fill_wdata endpoints down to
  -0.63 ns where sign-off reads them met; the cause was not traced.
* The sizing stage checks hold through each resized cell in fast mode at tt and ff only;
  slow and shift mode are read by sign-off (met).
* The clock tree trials were read at the tree stage only, not routed.

Pictures: runs/r14_release.png (the GDS), runs/r14_density.png (cell density after
detailed placement) and runs/r14_congestion.png (global-route demand); the placement and
route before the trim stage are those of run r13_release.
