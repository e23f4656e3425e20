r16_tree: core-register region and inverting levels, judged at the tree stage
==============================================================================

RTL 4f32d0e (frozen), flow variant core_region (``LAYOUT_VARIANT=core_region``, commits
e8ba93b and b907a0c), built in build folders of its own from synthesis to the tree
stage: ``make place tree`` on 8 threads, then ``make tree-stage``. The released flow
stays the default. With no variant set, the floorplan, placement, 4_1_tree.odb and
4_2_fast.odb of this checkout are identical byte for byte to run r15_release's.

The attempt follows the far-path budget with inverting levels (doc/plan.rst, Far-path
budget with inverting levels). The mask macro moves into the north row's middle, the
macros west of the mux are mirrored so that clk0 faces it, every core register stays east
of the west region, and placement and the tree stage read one SDC mode for each corner.
Below each root gate stand four clkbuf_16 splitters, one run driver for each tap, clkinv_16
taps of at most four leaves within 500 um and clkinv_8 leaves. The tree reads 3.171 ns
latest in fast mode and 3.209 ns in slow mode with 0.507 ns of skew, against 3.2 and
0.45 ns, so it was not routed.

Placements
----------

Each placement was judged by the core registers that it left west of the west region's
east edge (x = 739.6 um) and by the farthest core sink from the mux.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Placement
     - Change
     - Result
   * - A
     - core registers out of the west region; blockages beside it broke the region's density in the placer (GPL-0302), so none were kept
     - 63 core registers under the mask macro's lower edge, 2.2 mm from the mux
   * - B
     - mask macro moved into the north row's middle
     - 81 core registers in the 20 um margin west of the west region
   * - C
     - west region from the core's west edge and over the channel's height; ring_ck registers in a region of the south-west pocket
     - none west of the edge; prefetch tag registers in the strip east of p2, 1.85 mm from the mux
   * - E (kept)
     - east strips tiled with fixed decap cells during global placement
     - 17 write data FIFO head registers (u_wdat_fifo.r_data) back inside the west region after detailed placement; far tap 1,743 um from the mux

Placement D was built into a folder where a second ``make`` rebuilt the released
placement at the same time, and was discarded. Placement E's legalized wire length is
5.87 m against 5.36 m for run r15_release (+9.6%).

Tree configurations
-------------------

Each tree was built on placement C or E with ``flow/cts.tcl`` and read with ``make
tree-stage`` (fast mode, ss, placement estimates, no derate).

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 14 12

   * - Placement
     - Levels below the root gate
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - C
     - no splitter, 16 leaves a tap
     - 2.539
     - 3.319
     - 0.780
   * - C
     - splitters of 8 runs, 4 leaves a tap
     - 2.547
     - 3.467
     - 0.920
   * - C
     - 4 splitters a branch
     - 2.649
     - 3.354
     - 0.705
   * - C
     - 4 splitters, taps within 500 um, run drivers sized against each branch's head
     - 2.633
     - 3.312
     - 0.679
   * - C
     - the same, sdlclkp_1 stand-in for the always-on branch
     - 2.666
     - 3.303
     - 0.637
   * - E
     - the same
     - 2.656
     - 3.245 (always-on)
     - 0.589
   * - E (kept)
     - the same, sdlclkp_2 stand-in
     - 2.664
     - 3.171
     - 0.507

A clkbuf_2 run driver for the shortest runs slowed its tap through its output slew and put
a register beside the mux last in its branch, and clkinv_8 taps below the weakest run
drivers made the earliest sink earlier (2.607 ns), so neither was kept.

Tree stage of the kept tree
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 16 40

   * - Branch (gate)
     - Sinks
     - Earliest (ns)
     - 5% / 95% (ns)
     - Latest (ns), sink (x, y um)
   * - always-on (stand-in)
     - 68
     - 2.709
     - 2.775 / 2.945
     - 3.001, u_dram_ctl.refresh_timer[4] (2,072, 445)
   * - fifo
     - 704
     - 2.703
     - 2.737 / 3.017
     - 3.055, u_wdat_fifo.r_data[19] (383, 1,179)
   * - pb
     - 1,856
     - 2.763
     - 2.802 / 3.097
     - 3.171, u_pb.u_tags.line_tag[2][314] (2,412, 733)
   * - wcb
     - 1,500
     - 2.664
     - 2.729 / 3.115
     - 3.141, u_wcb.u_tags.tag_q[268] (1,067, 915)
   * - sched
     - 1,317
     - 2.816
     - 2.845 / 3.115
     - 3.136, u_dfi.fill_wdata[39] (2,582, 834)
   * - SRAM gates (bank 0, bank 1, mask, w0, w1)
     - 2, 2, 1, 1, 1
     - 2.872, 2.920, 2.733, 2.928, 2.775
     -
     -
   * - all core sinks, fast mode
     - 5,452
     - 2.664, u_wcb.u_tags.tag_q[494] (1,814, 856)
     - 2.760 / 3.104
     - 3.171; skew 0.507
   * - all core sinks, slow mode
     - 5,452
     - 2.702
     - 2.797 / 3.142
     - 3.209; skew 0.507
   * - hb_ck, both modes
     - 1,986
     - 2.123
     - 2.223 / 2.338
     - 2.344; skew 0.221

Stages along each branch's latest path in fast mode (ss), in ns, wire plus cell, with the
net's load. The head to the mux output takes 0.949 ns (port buffer, trunk, fast NAND and
output NAND).

.. list-table::
   :header-rows: 1

   * - Branch
     - Root gate
     - Splitter (clkbuf_16)
     - Run driver
     - Tap (clkinv_16)
     - Leaf (clkinv_8)
   * - always-on
     - 0.539 (sdlclkp_2, 39 fF)
     - 0.323 (12 fF)
     - 0.662 (clkbuf_4, 141 fF)
     - 0.407 (158 fF)
     - 0.120 (5 fF)
   * - fifo
     - 0.486 (44 fF)
     - 0.367 (80 fF)
     - 0.646 (clkbuf_16, 410 fF)
     - 0.438 (138 fF)
     - 0.165 (31 fF)
   * - pb
     - 0.539 (60 fF)
     - 0.428 (111 fF)
     - 0.666 (clkbuf_8, 227 fF)
     - 0.377 (137 fF)
     - 0.207 (68 fF)
   * - wcb
     - 0.558 (66 fF)
     - 0.487 (156 fF)
     - 0.636 (clkbuf_8, 193 fF)
     - 0.323 (118 fF)
     - 0.183 (60 fF)
   * - sched
     - 0.549 (63 fF)
     - 0.395 (76 fF)
     - 0.659 (clkbuf_8, 237 fF)
     - 0.364 (117 fF)
     - 0.212 (79 fF)

Against the budget's row for this floorplan (2.959 ns for the levels as built), the root
gate takes 0.1 ns more because it drives five splitters, a splitter up to 0.14 ns more
because it drives up to 16 run drivers, and the run drivers were sized so that every run
takes about 0.65 ns. The latest sink of every gated branch therefore lands between 3.14
and 3.21 ns whatever its distance from the mux, and the earliest are the registers beside
the mux, whose runs of a few microns take 0.5 ns less even with a clkbuf_4. The segment
that limits the tree is the head and the root gate, about 1.5 ns before any run starts.
The routed tree of run r15_release ended 0.34 ns later than its tree stage; with the same
allowance this tree would read about 3.5 ns routed.

DFI port registers and placed timing
------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree stage, fast mode (ss placement estimates, ff for hold)
     - r15_release
     - r16_tree
   * - DFI output register clock arrival (ns)
     - 3.046 to 3.358
     - 2.809 to 3.121
   * - DFI input register clock arrival (ns)
     - 2.977 to 3.341
     - 2.709 to 3.136
   * - Worst DFI output setup slack at ss (dfi_frequency[0])
     - -1.439
     - +0.352
   * - Worst DFI input hold slack at ff, before hold repair
     - -1.736
     - -1.665

The tree-stage script reads the ss and ff corners in one session, as for every tree-stage
figure in the run records; its setup slacks are therefore not sign-off's (run r15_release
reads the same output at +0.214 ns routed). Placement with ideal clocks
(flow/report_timing.tcl, the three corners in one mode) costs the region in the data
paths:

.. list-table::
   :header-rows: 1

   * - Placed timing (ideal clocks)
     - r15_release
     - r16_tree
   * - Fast mode WNS, TNS (ns)
     - -2.05, -130.6
     - -2.95, -938.4
   * - Slow mode WNS, TNS (ns)
     - 0.00, 0.00
     - -2.13, -14.4
   * - Hold WNS (ns)
     - -0.17
     - -0.17

The worst paths are the core reset's fan-out to the DFI output registers and the
read-return words, which now stand east of the west region, to the HyperBus data output
registers. Neither was repaired.

runs/r16_clock.png (``make clock-picture``) shows the kept tree's nets by branch on its
4_1_tree.odb.

What failed or went unchecked
-----------------------------

* The tree misses the tree stage's 3.2 ns in slow mode (3.209 ns) and its 0.45 ns of
  skew in both modes (0.507 ns), so it was not routed, the ECO, trim and sizing stages
  did not run on it, and there is no routed or sign-off figure. The default flow stays as
  released and no release 1.3 was made.
* The variant's stages after the tree (repair in each mode, routing) are not written:
  flow/cts.tcl stops after the tree with one corner a mode, because set_mode no longer
  changes the mode that commands act on once the scenes are defined.
* The placed timing above was not repaired, and the read-hit latency paths were not
  checked against their budget on this floorplan.
* Root gates cloned beside their splitters, which the budget suggests would save about
  0.1 ns at the gate, were not built, and the scan_ck pin was not moved next to the mux.
* The 17 write data FIFO head registers inside the west region were not pulled out.
* The tree-stage script reads two corners in one session; its tree arrivals are latest
  arrivals at ss, but its DFI hold figures mix the corners' source latencies.
