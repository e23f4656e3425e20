r15_release: one corner a mode after the route, release 1.2
============================================================

RTL 4f32d0e (frozen). ``make signoff`` on 8 threads, started at 10:00:07 as one command
in a fresh clone of commit 53a4d0d, with its build folder linked to an empty folder, so
that every stage from synthesis on was built anew. Its final database is release 1.2.
The core clock tree was not rebuilt: the far-path budget (doc/plan.rst, Far-path budget)
finds no floorplan inside the outline that reaches 3.5 ns.

Before the release, the ECO, trim, sizing and GDS stages of the same flow were run on a
copy of run r14_release's routed database (the stages up to the route read no file that
changed since), and ``signoff run --record`` on that result wrote runs/signoff.csv of
53a4d0d. The release then gave the same figures at every stage.

Cause of the flow's and sign-off's disagreement
-----------------------------------------------

Up to run r14_release the flow's view of the final database read u_dfi.fill_wdata[62]
at -0.630 ns (fast mode, ss) where sign-off read +0.048 ns. Both read the same SPEF,
Liberty, derates and constraints; the data path arrives at 14.118 ns in both. Only the
capture clock's latency up to the root gate differs:

.. list-table::
   :header-rows: 1

   * - Capture clock segment (fast mode, ss)
     - Flow (ns)
     - Sign-off (ns)
   * - dfi_fast port, with its driving cell
     - 0.023
     - 0.060
   * - Port buffer (clkbuf_16)
     - 0.185
     - 0.496
   * - Wire to the fast NAND
     - 0.036
     - 0.069
   * - NAND2 and NAND3 of the mux, with their wires
     - 0.119
     - 0.417
   * - Up to the root gate's clock pin
     - 0.364
     - 1.041
   * - Slack
     - -0.630
     - +0.048

The flow loaded the three corners into one SDC mode, and the timer then gives the core
clock, a clock generated at the mux output, the earliest source latency of any corner
and the latest of any at every corner: the ff latency (0.364 ns) against setup at ss.
On one die the mux runs at the same corner as the rest of the tree, so sign-off, which
times one corner a session, is right. The same mix read the DFI read-data inputs up to
0.76 ns short of hold at ff where sign-off reads them met, so hold repair had padded
them (eight delay cells on fill_wdata[62], 7.76 ns at ss) and the trim stage then worked
on setup misses that sign-off never saw. Since a2ed3ff the ECO, trim, sizing and final
stages read the SDC into a mode of their own for each corner (flow/corner_modes.tcl), and
the flow's figures on run r14_release's final database equal sign-off's to the
picosecond (fast ss +0.024 ns, ff hold +0.028 ns).

With the correct view, the ECO's repair_design brought slews up to the 1.0 ns limit
rather than under it, and in the first build with it 17 pins ended at 1.00 to 1.03 ns
at ss after the routes, which sign-off failed. The sizing stage now also sizes up the
driver of every net over 0.97 ns on the trimmed route, and the driver of every net that
this reroutes and that already reads over 0.90 ns (ac03f48).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Flow's view (fast mode, ss) and notes
   * - Synthesis
     - 10:01:12
     - 33,178 cells
   * - Placement (global, detailed)
     - 10:13:39
     - as run r14_release
   * - Clock tree and its hold sessions
     - 10:19:37
     - as run r14_release (``make tree-stage``: 2.715 ns earliest, 2.988 to 3.556 ns, 4.048 ns latest)
   * - Global and detailed route
     - 10:41:41
     - as run r14_release
   * - ECO rounds 1 and 2
     - 11:00:52, 11:30:01
     - before round 1 -1.96 ns (TNS -33.33), 1 hold endpoint and no delay cell (run r14_release: -2.01 ns, 38 hold endpoints, 20 delay cells and 34 left without room); before round 2 -2.17 ns (TNS -17.05; r14 -2.23, -45.98)
   * - Trim stage
     - 11:49:46
     - -0.45 ns (26 endpoints) before it; no delay cell trimmed, 37 cells sized, 42 driver and 43 split buffers; -0.01 ns after it
   * - Sizing stage
     - 12:05:07
     - 2 cells sized for setup; 99 nets over 0.97 ns of slew before, 2 after, 103 drivers sized; 465 nets routed to 0 violations, 0 antenna nets
   * - Final extraction, GDS
     - 12:09:14
     - +0.06 ns, TNS 0, hold +0.03 ns

Sign-off
--------

The sign-off run inside ``make signoff`` (``signoff run signoff/pollucite_hbb.toml``,
report build/signoff/full/report.json of the release's build): SIGNOFF PASS, 30 passed,
record among them (not applicable: frozen, rebuilt, levels, faults).

.. list-table::
   :header-rows: 1

   * - Item
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, fast mode (ns)
     - +0.057 (u_wdat_fifo.r_data[81] to u_wcb.entry_index_q[1])
     - +1.710
     - +2.208
   * - Outputs, fast mode (ns)
     - +0.214 (dfi_frequency[0])
     - +3.066
     - +3.808
   * - Setup, slow mode (ns)
     - +0.335
     - +1.710
     - +2.208
   * - Setup, shift mode (ns)
     - +6.211
     - +8.068
     - +8.804
   * - Hold, every mode (ns)
     - +0.394
     - +0.096
     - +0.030 (u_rret_fifo.storage[4][59] to u_pb.u_tags.line_tag[0][203]/SCD)
   * - Recovery, removal, every mode (ns)
     - at least +3.205, +0.452
     - at least +7.122, +0.191
     - at least +8.058, +0.107
   * - Port skew, core / hb_ck / ring_ck (ns)
     - 0.173 / 0.316 / 0.402
     - 0.084 / 0.182 / 0.225
     - 0.056 / 0.120 / 0.145
   * - Port skew, scan_ck in shift mode (ns)
     - 0.642
     - 0.380
     - 0.238

TNS is 0 in every mode and corner. Clock-pin slew 126.9 ps at tt, 0 of 7,468 pins over
150 ps. Slew, capacitance and fanout: 0 pins over at every corner (worst slew 0.964 ns at
u_wcb.u_data.u_w1.u_macro/addr0[2] at ss, worst capacitance 24.89 fF at an SRAM dout0
pin against 27.56 fF). Routing: 0 violations, 6,375,564 um of wire, 456,783 vias. DRC
and LVS pass; antenna 0 nets. 65,253 placed cells (sign-off's count), 588,820 um2 of
cells, 52.2% by sign-off's own count. Power 109.2 mW on the workload at tt (clock
31.0 mW, macro estimates 41.9 mW); static IR drop 0.156% VDD, 0.176% VSS. Coverage 100%
of lines and branches; mutants 29 of 30 and 16 of 20 (the bench did not change).

Own checks
----------

Read from the release log, after the sign-off run, on the same final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree`` (routed, ss, sign-off's extraction rules)
     - FAIL: fast core 5,452 sinks 2.869 to 4.384 ns, skew 1.515 ns; slow core 2.890 to 4.405 ns, skew 1.515 ns (latest u_pb.u_tags.line_tag[2][190], earliest u_dram_ctl.drain_complete). hb_ck 2.111 to 2.524 ns, skew 0.413 ns, met
   * - ``make idle-power``
     - PASS: 3.335 mW idle against 67.190 mW sustained (standard cells, tt), 5.0%
   * - ``make mux-phase`` (RTL)
     - PASS: no phase under 6.0 ns at 6 offsets, both switches under traffic
   * - ``make mux-phase-gates`` (routed netlist, SDF)
     - FAIL on the 6.0 ns row: ss 5.964 ns high, 6.036 ns low; ff 5.998 and 6.002 ns, steady and in both switches at every offset. Switch rows PASS at ss and ff (phases around the 12 switches equal to the steady ones, difference 0.000 ns, tolerance 0.002 ns). Pulse-width rows PASS: widest minimum pulse width of the 5,462 sinks 1.471 ns (sedfxtp_4 at ss) and 0.978 ns (SRAM clk0, typical view), margin 4.493 ns at ss and 5.020 ns at ff
   * - ``make utilization``
     - PASS: 51.15% of the core with cells, taps and macros, plan at most 60%
   * - ``make scan-flush``
     - PASS: 8 chains, 7,460 scan flops, 4,004 shifts at 40 ns
   * - ``make fourstate``
     - PASS on the RTL and on the final netlist, 3,899 samples each (scan_out, a data output, X on the netlist at 825.5 ns, listed and not judged)
   * - ``make mux-gating``
     - PASS: fast NAND setup 3.353 ns and hold 1.608 ns at ss, 4.842 and 0.526 ns at ff; slow NAND 8.980 and 1.637 ns at ss, 10.479 and 0.536 ns at ff
   * - ``make views``
     - 19 views in 175 s, exit 0 (insertion figures in doc/integration.rst)

``make signoff`` exits 1 because the clock-tree and mux-phase-gates checks fail.

Core tree at the tree stage
---------------------------

The tree stage of this run equals run r14_release's. ``make tree-stage
DB=build/flow/4_1_tree.odb`` on the release's tree-stage database (fast mode, ss,
placement estimates, no derate; its log keeps the stage delays) reads:

.. list-table::
   :header-rows: 1

   * - Branch (gate)
     - Sinks
     - Earliest (ns)
     - 5% / 95% (ns)
     - Latest (ns), sink (x, y um)
   * - always-on
     - 68
     - 2.715
     - 2.715 / 3.358
     - 3.376, u_dram_ctl.drain_age[1] (1,054, 853)
   * - fifo (u_clocks.u_fifo_gate)
     - 704
     - 3.067
     - 3.069 / 3.636
     - 3.776, u_wdat_fifo.r_data[15] (484, 1,329)
   * - pb (u_clocks.u_pb_gate)
     - 1,856
     - 3.002
     - 3.036 / 3.787
     - 4.048, u_pb.u_tags.line_tag[0][225] (395, 363)
   * - wcb (u_clocks.u_wcb_gate)
     - 1,500
     - 2.937
     - 2.978 / 3.490
     - 3.606, u_wcb.u_tags.tag_q[282] (811, 948)
   * - sched (u_clocks.u_sched_gate)
     - 1,317
     - 2.964
     - 2.977 / 3.172
     - 3.200, u_sched.bank_row[2][12] (2,596, 1,168)
   * - prefetch SRAM banks 0 and 1
     - 2 each
     - 2.950, 2.939
     - 
     - 2.951, 2.941
   * - write buffer SRAMs mask, w0, w1
     - 1 each
     - 
     - 
     - 3.375 (mask, 59, 1,363), 3.258, 3.240
   * - all core sinks
     - 5,452
     - 2.715
     - 2.988 / 3.556
     - 4.048; skew 1.332 ns (slow mode: 2.773 to 4.106 ns)

Stage delays along the latest path of each register branch, in ns (wire, then cell), from
the dfi_fast port. Every branch shares the head: port wire 0.058, port buffer
(clkbuf_16, 231 fF) 0.412, wire 0.128, fast NAND (nand2_4) 0.210, output NAND (nand3_4)
0.194, to the mux output at 1.002 ns.

.. list-table::
   :header-rows: 1

   * - Branch
     - Root gate (sdlclkp_4)
     - Level 1 (clkbuf_16)
     - Level 2
     - Level 3
     - Leaf
     - At the sink
   * - always-on
     - 0.001 + 0.472
     - 0.001 + 0.491 (206 fF)
     - 0.005 + 0.319 (10 fF)
     - 0.000 + 0.611 (398 fF)
     - 0.017 + 0.456 (26 fF)
     - 3.376
   * - fifo
     - 0.001 + 0.465
     - 0.001 + 0.660 (400 fF)
     - 0.058 + 0.725 (271 fF)
     - 0.010 + 0.518 (149 fF)
     - 0.004 + 0.331 (41 fF)
     - 3.776
   * - pb
     - 0.001 + 0.497
     - 0.001 + 0.746 (480 fF)
     - 0.084 + 0.743 (253 fF)
     - 0.005 + 0.564 (204 fF)
     - 0.004 + 0.398 (75 fF)
     - 4.048
   * - wcb
     - 0.001 + 0.492
     - 0.001 + 0.683 (407 fF)
     - 0.048 + 0.627 (171 fF)
     - 0.006 + 0.414 (106 fF)
     - 0.002 + 0.328 (63 fF)
     - 3.606
   * - sched
     - 0.001 + 0.453
     - 0.001 + 0.626 (369 fF)
     - 0.050 + 0.455 (36 fF)
     - 0.001 + 0.283 (60 fF)
     - 0.001 + 0.324 (87 fF)
     - 3.200

The SRAM branches take the root gate, one clkbuf_16 (0.42 to 0.51 ns), one or two feed
buffers (0.32 to 0.50 ns each), the bank gate (sdlclkp_4, 0.35 to 0.37 ns) and, for the
prefetch banks, a pin buffer (0.315 ns). The write buffer's mask macro at the west end
is the latest of them at 3.375 ns. In each register branch the first two buffer levels
drive 0.25 to 0.48 pF each and cost 1.3 to 1.5 ns together; that is where the distance to
the west end is paid (doc/plan.rst, Far-path budget).

The DFI port registers hang from the always-on and scheduler branches: 99 output
registers at 3.046 to 3.358 ns and 66 input registers at 2.977 to 3.341 ns (tree stage,
ss). On the routed database sign-off reads the worst DFI output at +0.214 ns
(dfi_frequency[0]) and every DFI input's hold met.

Routed core tree: before and after
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (routed, ss, ``make clock-tree``)
     - r14_release (release 1.1)
     - r15_release (release 1.2)
   * - Fast core insertion, earliest to latest (ns)
     - 2.874 to 4.361
     - 2.869 to 4.384
   * - Slow core insertion (ns)
     - 2.892 to 4.379
     - 2.890 to 4.405
   * - Core skew (ns)
     - 1.487
     - 1.515
   * - hb_ck insertion, skew (ns)
     - 2.530, 0.417
     - 2.524, 0.413
   * - Fast setup at ss (ns), TNS
     - +0.024, 0
     - +0.057, 0
   * - Worst DFI output at ss (ns)
     - +0.197
     - +0.214
   * - Hold at ff (ns)
     - +0.028
     - +0.030
   * - Cell area (um2, sign-off)
     - 604,437
     - 588,820

The tree itself was not rebuilt (the budget finds no floorplan that reaches 3.5 ns), so
the routed tree differs from run r14_release's only by the ECO's work on other nets and
by the clock leaf nets of registers that the sizing stage resized and routed again:
0.023 ns later at the latest sink. Cell area fell by 15,617 um2 (2.6%), traced below.

Cell area against run r14_release
---------------------------------

We counted the cells of both final databases, and of every stage output from the route
on, through OpenROAD's database API with a script that is not part of the repository. A cell
counts unless its master is an SRAM macro, a tap (tapvpwrvgnd_1) or a fill cell (fill_1
to fill_8), and its area is its master's width times height in the LEF. That leaves the
core cells and the antenna diodes (diode_2), and neither database holds a decap cell. The
count gives 604,437.2 um2 in 66,380 cells for run r14_release and 588,819.7 um2 in 65,253
cells for this run, which are sign-off's figures. The two routed databases (5_route.odb)
are identical byte for byte, so the whole difference comes from the ECO, trim and sizing
stages. Taken stage by stage, the gap widens by 545.5 um2 in the first ECO round,
563.0 um2 in the second and 14,878.0 um2 in the trim stage, and the sizing stage takes
back 369.1 um2.

The trim stage is the cause. In run r14_release it placed 470 buffers at drivers and 593
split buffers (1,063 cells and 15,807.7 um2, 1,040 of them buf_8), and in this run 42
and 43 (85 cells, 1,123.6 um2). The stage takes every net over its own slew limit of 0.9
ns. Since the trim stage reads one corner a mode, that limit is set after the
constraints and reaches fast mode (ff) only, and the ss scene keeps the constraints' 1.0
ns. We read both ECO outputs (6_eco.odb on their own parasitics) both ways. With the
three corners in one mode, as release 1.1's trim stage read them, 514 nets of run
r14_release and 506 of this run are over 0.9 ns. With one corner a mode and the limit
set as the trim stage sets it, 22 and 27 are. Of run r14_release's 470 driver buffers,
446 sit on nets of the first list and the other 24 on SRAM outputs over 24.80 fF, which
both runs buffer. The two ECO outputs were therefore alike, and in this run the nets
between 0.9 and 1.0 ns went on to the sizing stage, which sized 105 cells (+291.5 um2,
103 of them drivers of nets over 0.97 ns) and placed 36 diodes (+90.1 um2). Sign-off
reads the worst slew at 0.964 ns.

The ECO rounds account for the remaining 1,108.6 um2. Run r14_release's hold repair,
which read the DFI read-data inputs short of hold with the corners mixed, added 76 delay
cells where this run added 4, and the second round then placed 34 fewer diodes in this
run. The fill grew by the same 15,617.5 um2, and the taps and macros did not change. We
did not build the trim stage with its 0.9 ns limit in the ss scene, so what that limit
would cost in area on this run is not measured, and the slew counts above are the flow's
view of the ECO's parasitics, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Family (final database)
     - r14_release (um2)
     - r15_release (um2)
     - Difference (um2)
   * - Buffers (buf, bufinv)
     - 122,449.9
     - 107,565.7
     - -14,884.3
   * - Delay cells (dlygate, dlymetal, clkdlybuf)
     - 6,892.9
     - 6,149.6
     - -743.2
   * - Antenna diodes
     - 51,772.2
     - 51,594.5
     - -177.7
   * - Clock buffers (clkbuf)
     - 26,431.6
     - 26,404.1
     - -27.5
   * - Inverters and clock inverters
     - 11,974.0
     - 11,971.5
     - -2.5
   * - Flip-flops
     - 264,927.8
     - 264,984.1
     - +56.3
   * - Other logic, clock gates and ties
     - 119,988.8
     - 120,150.2
     - +161.4
   * - Total
     - 604,437.2
     - 588,819.7
     - -15,617.5

runs/r15_clock.png (``make clock-picture``) shows the core tree's nets by branch on the
release's final database, with the mux and the far sinks; runs/r15_release.png is the
layout.

What failed or went unchecked
-----------------------------

* The core tree misses 3.5 ns and 0.6 ns (above); the mux phase on the routed netlist
  misses 6.0 ns by 0.036 ns at ss (duty-cycle distortion). Both stay on rows in
  signoff/pending.
* The far-path budget is on paper, from the kit's ss Liberty and the extraction rules'
  wire figures; none of the floorplans that it compares was built or placed, so the 0.3 ns
  routing allowance and the tap and run model are not confirmed by a run.
* The stages before the ECO (the tree stage's mode repair and the repair on the global
  route) and the ECO's routing sessions still read the three corners into one SDC mode.
* The trim stage's own slew limit of 0.9 ns no longer takes effect with a mode for each
  corner (it is set after the constraints are read and reaches fast mode only), and the
  ECO repairs to the 1.0 ns limit; the sizing stage's slew step covers it in this run
  (worst 0.964 ns at ss). The limit was removed after this run (commit a15356e), and the
  first trim session then wrote a database identical byte for byte to this run's.
* The sizing stage routes again the clock leaf nets of the registers that it resizes; their
  effect on the tree was read only through ``make clock-tree`` (+0.023 ns at the latest
  sink), not net by net.
* The release ran from 10:00:07 to about 14:25, beyond six hours from the session's start
  counted with the earlier validation stages; it ran as one command and was not stopped.
