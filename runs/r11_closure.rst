r11_closure: DFI port column spread, one ``make gds`` from placement, and a trim of hold delay cells after the ECO
================================================================================================================

RTL 4f32d0e (frozen). Synthesis and floorplan as in r08 to r10 (same inputs, copied
into a fresh build folder with their hashes); then ``make route`` and ``make gds`` on 8
threads from global placement with the flow of commit 41d37ab (DFI port padding, and the
two-hour limit on each ECO routing try of 10aeffd). That layout (here "r11") ran the
whole ECO in one command. The trim stage of commit ee3ec20 was then added after the ECO
and run by ``make gds`` on r11's ECO database (here "r11t"). The committed flow adds buffers at port and SRAM drivers to the trim stage (commits after
ee3ec20, last 9d4d579); that final layout (here "r11b") is given under "Trim stage with
driver buffers" below, and its figures are the README's.

Changes and why
---------------

* DFI port column (flow/place.tcl, 41d37ab). Every ECO router marker of r09 and r10 lay
  in the column of DFI output registers, port buffers and hold delay cells at the east
  edge (x = 2,770 to 2,790 um), filled to the row. Each cell on a DFI port's net and
  each DFI output register (309 cells) now keeps three sites free on either side in
  detailed placement.
* Time limit on ECO routing tries (flow/route.mk, 10aeffd): two hours a try; a try
  stopped by it runs again. In r10 a router worker stayed in its maze search after
  DRT-1231.
* Trim of hold delay cells (flow/eco_trim.tcl, ee3ec20). Each ECO session repairs hold in
  its own mode without seeing fast mode's setup. The slow sessions of r11 added 34 and 17
  hold cells on the DFI read-data inputs, where the fast session had left endpoints of
  u_dfi.fill_wdata without setup room. In the ECO's view u_dfi.fill_wdata[35] was
  0.082 ns short of hold at ff; one dlygate4sd3_1 from the slow session (0.37 ns at ff,
  1.27 ns at ss) left it 0.374 ns over hold at ff and 0.934 ns short of setup at ss.
  22 such endpoints made the worst fast-mode setup of r11 (-1.71 ns in the flow's view).
  After the ECO, each delay cell on the worst setup path of a failing fast-mode
  endpoint steps down its family while hold through it stays at least 0.07 ns at tt
  and ff; shift and slow mode then repair hold, and the trimmed nets are routed again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r11_closure (flow's view, fast mode, ss)
   * - Global route before repair
     - 0 overflow; -1.28 ns (TNS -72.7), 1,031 slew / 59 capacitance misses
   * - Repair on the global route
     - 225 resized, 183 buffers on 302 nets (wires); 124 resized (setup); 9 hold buffers; -0.33 ns (TNS -1.32), hold -0.02 ns, 27 / 6
   * - Antenna passes on the global route
     - 1,849, 204 and 42 jumpers; 12,708, 4,503 and 1,603 diodes
   * - Detailed route
     - 0 violations, 6.46 m; extracted -2.01 ns (TNS -35.5), hold -0.18 ns, 3,089 / 43
   * - ECO round 1, fast session
     - 4 clock buffers; 455 resized, 67 buffers on 549 nets (wires); 80 split buffers; 110 resized and 15 pin swaps (setup); 1 hold buffer; 20 delay cells; 34 hold endpoints left without 0.8 ns of setup room
   * - ECO round 1, shift and slow sessions
     - 0 and 34 hold buffers; 2,456 nets to route
   * - ECO round 1, route
     - try 1 DRT-1231 on u_wcb.u_tags.dirty[97] RESET_B; try 2 0 violations; -2.23 ns (TNS -46.0), hold -0.01 ns, 343 / 10
   * - ECO round 2, fast session
     - 54 resized, 12 buffers on 77 nets; 17 split buffers; 123 resized and 9 pin swaps (setup); 3 hold buffers; 1 delay cell; 15 hold endpoints (u_dfi.fill_wdata) left without room
   * - ECO round 2, shift and slow sessions
     - 0 and 17 hold buffers; 531 nets to route
   * - ECO round 2, route (one try)
     - 0 violations; diode rounds of 1,413, 235, 55 and 46 diodes (435, 52, 8 and 5 nets); 2 nets left; -1.71 ns (TNS -17.7), hold +0.01 ns, 139 / 8
   * - Trim (r11t)
     - 31 delay cells trimmed, 110 steps undone for hold; estimate -1.71 to -0.50 ns; shift 1 and slow 0 hold buffers; 60 nets routed to 0 violations, a diode round of 29 diodes on 3 nets, 0 antenna nets; -0.50 ns (TNS -4.25), hold +0.03 ns, 136 / 8

Times: global placement to the detailed route 13:57 to 14:36, the whole ECO 14:36 to
15:13, GDS 15:13; the trim stage and GDS 15:38 to 15:55.

Sign-off
--------

Whole ``signoff run signoff/pollucite_hbb.toml --record -j 8`` on each final database,
with the pending rows of r08_closure:

.. list-table::
   :header-rows: 1

   * - Item
     - r11 (no trim)
     - r11t (trim of ee3ec20)
   * - Verdict
     - SIGNOFF OPEN, 25 passed; open antenna, slack, electrical
     - SIGNOFF FAIL, 25 passed; antenna fails only because its pending row has no miss under it; open slack, electrical
   * - Setup, fast mode, ss (internal)
     - -1.030 ns, 37 of 20,721 endpoints (u_dfi.fill_wdata[62] from dfi_rddata_p1[30])
     - -0.200 ns, 26 of 20,721 endpoints, 2.39 ns in all (u_wdat_fifo.rptr_gray[2] to u_wdat_fifo.r_data[95])
   * - Setup, fast mode, ss (outputs)
     - -0.501 ns, 4 of 132 (dfi_wrdata_p0[30])
     - -0.502 ns, 4 of 132 (dfi_wrdata_p0[30])
   * - Setup, slow and shift mode; fast at tt and ff
     - met
     - met (slow +0.330 ns, shift +6.204 ns at ss)
   * - Hold, every mode and corner
     - met (+0.014 ns)
     - met (+0.028 ns)
   * - Clocks (tree, port skew, clock-pin slew)
     - pass
     - pass (clock-pin slew 128 ps at tt)
   * - Antenna
     - 2 nets (prefetch SRAM din0[26] on met4, addr0[6] on met3)
     - 0 nets
   * - Slew / capacitance at ss
     - 139 / 8 pins
     - 136 / 8 pins (scan_mode net at 2.61 ns; SRAM dout0 pins up to 30.65 fF against 27.56 fF)
   * - DRC, LVS, routing
     - clean
     - clean (0 DRC markers, 0 router violations)
   * - Wire, cell area, power, IR drop
     - 6.40 m, 587,781 um2, 109.38 mW
     - 6.40 m, 587,865 um2, 109.37 mW, 0.17%

Own checks of ``make signoff``, run one by one on r11t's database (scratch driver):
clock-tree FAIL (core 4.368 ns fast and 4.392 ns slow against 3.5 ns, skew 1.489 ns
against 0.6 ns, latest u_pb.u_tags.line_tag[2][190], earliest u_dram_ctl.drain_complete;
hb_ck 2.537 ns and 0.416 ns of skew, met); idle power PASS (3.463 against 67.350 mW,
5.1%); mux-phase RTL PASS; mux-phase-gates FAIL (ss high phase 5.978 ns, ff 5.996 ns,
the same in steady fast mode and both switches at all six offsets: duty-cycle
distortion on the clock path); utilization PASS (51.13%); scan flush PASS; four-state,
RTL and netlist, PASS; mux gating PASS (ss setup 3.364 ns, hold 1.600 ns; ff 4.848 ns,
0.522 ns); views built (19). The same checks on r11 before the trim gave the same tree
figures and idle power 5.2%; mux-phase-gates was not run there.

Pictures: runs/r11_density.png (cell density after detailed placement) and
runs/r11_congestion.png (global-route guides after repair and antennas, against the
adjusted capacity).

Trim stage with driver buffers
------------------------------

The committed flow's trim stage also puts a buffer at each port or SRAM output that
drives a net over the slew or capacitance limit, and splits the loads of the buffers'
nets and of other nets still over a limit (commits after ee3ec20). ``make gds`` with that
stage on r11's ECO database (a copy of the build folder, 16:42 to 16:55): 31 delay cells
trimmed as in r11t, 9 driver buffers (scan_mode with 19 loads; eight SRAM dout0 pins)
and 55 split buffers, 152 nets routed to 0 violations, 0 antenna nets; flow's view
-0.50 ns (TNS -4.42), hold +0.03 ns, 27 slew / 1 capacitance misses (r11t 136 / 8).
This is the layout of the committed flow, and the README's figures are its.

Whole ``signoff run --record -j 8`` on it (17:05 to 17:27), with the pending rows of
commit 4cbe45d (the antenna and hb_ck tree rows removed): SIGNOFF OPEN, 26 passed
(antenna 0 nets, clocks pass); slack and electrical open on their pending rows. Setup in
fast mode at ss -0.216 ns (27 of 20,721 endpoints, 2.59 ns in all,
u_wdat_fifo.rptr_gray[2] to u_wdat_fifo.r_data[95]), outputs -0.496 ns (4 of 132,
dfi_wrdata_p0[30]); fast at tt +1.706 ns and ff +2.205 ns; slow +0.325 ns and shift
+6.205 ns at ss; hold +0.029 ns (ff, every mode). Slew 27 pins over at ss (worst
_35819_/A2 and eco_split_422033/A, 1.099 ns), none at tt or ff; capacitance 1 pin at ss
and tt (u_wcb.u_data.u_w0.u_macro/dout0[6], 28.66 fF), none at ff. 0 DRC markers, 0
router violations, LVS clean; 6.41 m, 457,626 vias; 588,748 um2; 109.38 mW; IR 0.17%.

Own checks, one by one on the same database: clock-tree FAIL (core 4.359 ns fast and
4.383 ns slow, skew 1.483 ns; hb_ck 2.527 ns and 0.414 ns, met); idle power PASS (3.464
against 67.355 mW, 5.1%); mux-phase RTL PASS; mux-phase-gates FAIL (ss high phase 5.967
ns, ff 5.996 ns, at all offsets and in steady fast mode); utilization PASS (51.15%); scan
flush, four-state (RTL and netlist) and mux gating PASS (ss 3.363 / 1.601 ns, ff 4.848 /
0.522 ns); views built (19, 157 s), whose insertion delays doc/integration.rst now gives.
The mux phase at ss is 11 ps shorter than in r11t; the scan_mode net, which feeds the
muxes' scan NANDs, now has buffers, and this was not traced further.

What failed or went unchecked
-----------------------------

* The trim estimates hold through each trimmed cell in fast mode only; slow mode is
  covered by the 0.07 ns margin and by the slow session that follows (it added no hold
  cell in r11t), and sign-off read hold met in every mode.
* The core tree is as in r08 to r10 (floorplan unchanged); its misses set the DFI
  output misses and the input hold that the delay cells serve.
* Synthesis and floorplan were copied from the r08 to r10 build rather than rebuilt;
  their hashes matched the committed inputs.
