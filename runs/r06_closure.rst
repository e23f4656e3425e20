r06_closure: read multiplexers in the west region, bounded leaves, antenna repair and the ECO stage
=======================================================================================================

RTL 4f32d0e (frozen). Flow and constraints as of commit 138e8dd: ``make place``,
``make cts``, ``make route``, ``make eco`` and ``make gds`` on 8 threads, then the whole
``signoff run`` and the own checks of ``make signoff``, side by side, on the final
database.

Run r05_closure routed clean but missed setup by 15 ns at ss, with 4,896 slew misses,
2,594 antenna nets and clock-pin slews of 518 ps at tt. This run changes the west
region, the tree, the antenna repair and the last repair stage, each for a cause read
in r05's layout.

Causes and fixes
----------------

* Detours at the west region's edge. The worst r05 net ran 120 um between its pins and
  was routed with 2,460 um of wire (met1 1,180 um, met2 1,073 um); the 1,446 nets routed
  over 200 um longer than their bounding box lay mostly between x = 200 and 600 um,
  inside the region and along its east edge. The write data FIFO's storage words stood
  in the region and their read multiplexers outside it, so about 1,600 storage outputs
  crossed the edge. Every cell on a path from a stored word to a head register's D pin
  now joins the region (2,504 cells for the write data FIFO, 150 for the command FIFO),
  and the region is sized at 60% of the placement density (729.5 by 867.7 um for 7,456
  cells).
* Clock-pin slew. r05's leaves took up to 32 registers without a bound on their spread
  (one always-on leaf spanned 1,903 um). Leaves now take at most 20 registers within
  180 um, the always-on branches get two roots and four groups a half like the gated
  ones, the SRAM gates get a feed buffer midway from their root, and trunks and upper
  levels are routed with twice the width and spacing on met3 and met4.
* scan_ck. Placement had buffered scan_ck as a data input with a buf_4, which drove
  634 fF to the three muxes once the tree stage had moved them (2.69 ns slew at ss, and
  the scan_ck port skew of 1.644 ns). It now has a clkbuf_16 at its pin and one beside
  each mux, and a delay buffer at the ring_ck root moves the ring tree towards the mean.
* Mux gating. The gates between each PHY enable flop and its NAND move with the NAND.
  repair_design runs after the tree.
* Antennas. One repair_antennas pass on the global route (layer jumps, then diodes,
  20% margin), then diode rounds at the kit's ratio after the ECO's detailed route.
* ECO. Fast, shift and slow sessions on the extracted parasitics of the detailed route,
  then incremental routing of the changed nets (plan, Routing). A first version compared
  cells only; on a trial on the r05 database ten nets whose pins had been swapped or
  moved to a clone kept their old wires and the detailed router stopped with DRT-0206.
  Nets are now compared by their pins, and the same trial routed to zero violations. That trial also left 186 nets without any wire, the fault that sign-off found in this run (see Sign-off), which was not looked for then.

.. image:: r06_closure.png
   :width: 600

The routed layout (``make gds-picture``).

.. image:: r06_density.png
   :width: 600

Cell density after detailed placement (``make density-map``): 0.3% of the 20 um tiles
above 60%. The west region is the denser block at the left.

.. image:: r06_congestion.png
   :width: 600

Global-route demand by gcell, worst layer (``make congestion-map``, which counts every
net that touches a gcell, pin access included, and so overstates demand). Global
routing itself reports no overflow.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage (ss, placement estimates)
     - r05_closure
     - r06_closure
   * - West region
     - 546.8 by 867.7 um, 4,442 cells
     - 729.5 by 867.7 um, 7,456 cells (read cones 2,504 and 150 cells)
   * - Tree, latest sink after the tree stage (core / hb_ck)
     - 3.85 / 2.57 ns
     - 4.22 / 2.74 ns (prefetch branch latest; wcb 3.73, sched 3.30, fifo 3.85)
   * - Leaves
     - up to 32 registers, no span bound
     - up to 20 registers within 180 um (core_pb 203 leaves, core_wcb 193)
   * - After the tree and mode repairs, fast setup / hold WNS
     - -0.09 / -0.21 ns
     - +0.01 / 0.00 ns

The tree stage's worst branch, core_pb at ss (placement estimates)::

    dfi_fast_port_buffer/X   clkbuf_16   0.230 pF  0.494
    u_nand_fast/Y            nand2_4               0.837
    u_nand_out/Y             nand3_4               1.025
    u_pb_gate.u_icg/GCLK     sdlclkp_4             1.470
    core_pb_top_0_0/X        clkbuf_16   0.440 pF  0.643 (stage)
    core_pb_top_1_0/X        clkbuf_16   0.716 pF  1.203 (stage, 28 leaves)
    core_pb_leaf_0_10/X      clkbuf_16   0.048 pF  0.598 (stage)

The group buffers carry the load that the bounded leaves moved up, which is why the
tree is later than r05's at this stage (plan, Clock tree budgets).

Routing
-------

Global routing (adjustments 0.45, 0.35, 0.15, 0.15, 30 extra passes allowed) ended with
no overflow and 7.47 m of wire (r05: 320 overflow, 7.85 m). On global-route parasitics
fast mode read -2.63 ns of setup (TNS -494) with 1,132 slew and 60 capacitance misses
(r05: -11.76 ns, 2,438 and 173). The antenna pass on the global route found 3,307
violations at a 20% margin and put in 2,207 layer jumps and 17,986 diodes over three
iterations, leaving 274 over the margin.

Detailed routing reached zero violations in its seventh iteration (31,801, 14,223,
11,778, 780, 2, 2, 0) in 29 minutes, with 6.46 m of wire. A first attempt of the same
route was lost when the third diode round after it stopped on a tie cell's padding
before any database was written (commit 138e8dd). check_antennas then found 300 nets
over the kit's ratio. Extracted, fast mode read -2.07 ns of setup (TNS -441).

ECO
---

The fast session resized 648 cells and put in 109 buffers for 787 slew, 26
capacitance and 2 fanout misses, then took setup from -1.908 to -1.849 ns (13 endpoints
left, all DFI outputs, whose budget holds the tree's insertion), and added 4 hold
buffers. Shift mode needed no hold repair, and slow mode 9 hold buffers. 3,233 nets were
routed again: detailed routing of the changed nets reached zero violations in seven
iterations (17,214 at the first), and three diode rounds put in 917, 155 and 80 diodes
for 298, 28 and 11 nets, each followed by a detailed route to zero. 6 nets remained over
the ratio in the router's own check, and one tie cell has a neighbour closer than one
site. The flow's own timing on the final database (fast mode with scan_en free, all
corners) read -1.29 ns of setup, TNS -72.4, and -0.07 ns of hold.

Sign-off
--------

``signoff run signoff/pollucite_hbb.toml --record`` on the final database, beside the own
checks. Verdict SIGNOFF FAIL: 21 checks passed; routing, DRC, LVS, parasitics, slack and clocks
failed, antenna and electrical were open. DRC took 3,018 s.

.. list-table::
   :header-rows: 1

   * - Item
     - r05_closure
     - r06_closure
   * - Routing (sign-off), DRC, LVS
     - pass, 0 markers, clean
     - 177 opens and 150 Min_Area markers; 150 markers (m3.6 109, m4.4a 41); 177 opens
   * - Setup WNS fast, ss / tt / ff (ns)
     - -15.376 / -2.017 / +2.284
     - -0.883 (146 endpoints, TNS -58.2) / met / met
   * - Setup WNS slow, ss (ns)
     - -8.255 (2 endpoints)
     - met
   * - DFI and HyperBus outputs at ss
     - -0.522 ns, 9 of 132
     - -1.286 ns, 3 of 132
   * - Hold, worst corner (ns)
     - +0.017 (ff) fast and slow; -0.550 shift (ss)
     - -0.073 (ff) and -0.057 (tt) in every mode, 14 and 8 scan-data endpoints; ss met
   * - Recovery fast, ss
     - -0.767 ns (18 endpoints)
     - met
   * - Slew and capacitance misses at ss
     - 4,896 and 207
     - 704 and 11
   * - Antenna nets
     - 2,594 (no repair)
     - 6 (SRAM data inputs on met4)
   * - Clock-pin slew at tt
     - 518 ps, 2,044 pins
     - 421 ps, 18 pins
   * - Port skew at ss, fast mode: core / hb_ck; scan_ck in shift
     - pass / pass; 1.644 ns
     - 0.570 / 0.514 ns; pass
   * - IR drop VDD / VSS
     - 0.31% / 0.17%
     - 0.126% / 0.128%
   * - Power on the workload
     - 96.8 mW (41.9 mW macro estimate)
     - 101.2 mW (41.9 mW macro estimate)

The opens are all nets that the ECO's fast session created (net21770 to net21881 and the
like): the routing session marked each listed net for incremental global routing by
connecting its pins again, which served nets that existed before the ECO but not nets
made in an earlier session, and the detailed router, which routes only nets with
guides, passed them over without a violation. The routing session now makes each
listed net again before routing it; that change (f5d6a26) has not yet been run to
sign-off.

Worst setup path at ss in fast mode::

    u_pb.u_stream.stream_active$_DFFE_PN0P_/Q  ->  u_wdat_fifo.r_data[34]$_DFF_P_/D   -0.883 ns

The write data FIFO's read multiplexers now stand in the west region with its words, and
the head register's select comes from the prefetch stream in the middle of the channel,
so the path that the region moved is the select, not the data.

The 150 DRC markers (m3.6 and m4.4a, minimum area on met3 and met4) are the same places
as sign-off's Min_Area markers, all on clock nets of the double-width rule: the detailed
router ended with no violation of its own, so it does not hold the rule's wires to the
minimum area. Sign-off also reads some of those 81 nets with no or partial parasitics,
while the flow's extraction reads them whole (hb_ck_trunk 37.6 fF at rcmax); the cause
of that is not yet found. The next layout routes the trunks and upper levels without
the wide rule, or with patches to the minimum area.

Own checks (``make signoff``'s list, run side by side on final.odb):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree`` (SPEF from sign-off's rules, ss)
     - FAIL: core 3.604 ns fast and 3.624 ns slow, skew 1.402 ns (earliest u_dram_ctl.refresh_timer[3] at 2.203 ns, latest u_pb.u_tags.line_tag[1][73] at 3.604 ns); hb_ck 2.390 ns (met), skew 0.763 ns
   * - ``make idle-power`` (tt, rcnom SPEF)
     - PASS: idle 2.634 mW against sustained read 59.062 mW, 4.5%, over one refresh interval
   * - ``make mux-phase``
     - PASS: 6.000 ns
   * - ``make mux-phase-gates`` (SDF at ss and ff)
     - FAIL: ss 6.028 ns high and 5.972 ns low, ff 6.046 ns high and 5.954 ns low, the same at all six offsets, in both switches and in steady fast mode (dfi_fast to the mux output 1.137 ns at ss, 0.388 ns at ff); the bench now completes at ss. The 28 to 46 ps lost from the low phase is duty-cycle distortion on the path from the port through the port buffer and the NANDs, not a glitch of the switch. It took 63 minutes
   * - ``make utilization``
     - PASS: 50.87%
   * - ``make scan-flush``
     - PASS: all eight chains
   * - ``make fourstate``, RTL and final netlist
     - PASS: 3,899 samples each
   * - ``make mux-gating``
     - PASS: dfi_fast NAND setup 3.283 ns and hold 1.572 ns at ss, 4.755 and 0.529 ns at ff; enable flops 31.6 and 21.6 um from their NANDs
   * - ``make views``
     - built: 19 views in 433 s

What failed or went unchecked
-----------------------------

* ``make signoff`` was not run as one command; its parts ran side by side on the same
  database.
* The ECO's unrouted nets make the layout's timing, slews and parasitics figures partial
  for 177 nets.
* The ECO resized cells but could not insert buffers on extracted parasitics
  (RSZ-0075, 89 times on 26 drivers; 981 times in the trial on the r05 database), so 704 slew misses
  remain at ss.
* Why sign-off reads the double-width nets with partial parasitics is not found.
