r05_closure: routable channel, placed tree top levels, detailed routing to zero
=================================================================================

RTL 4f32d0e (frozen). Flow and constraints as of commit 602b5ea: ``make place``,
``make cts``, ``make route`` and ``make gds`` on 8 threads, then the whole
``signoff run`` and the own checks of ``make signoff``, side by side, on the final
database.

Run r04_signoff ended with a channel that the detailed router could not finish (79,179
violations after two iterations), a core tree of 4.95 ns and skew of 1.28 ns, and
shift mode timing paths that shift does not use. This run changes the grid, the
placement, the tree, the shift constraints and the routing stages together, each for a
cause read in r04's reports.

Causes and fixes
----------------

* Power grid. The met4 straps stood every 13.6 um, each joined to the rails of its net
  in every row, about 65,000 via stacks through met2 and met3, while the drop was 0.03%
  of a 3% budget. The plan now derives the longest pitch from the budget (640 um for a
  tenfold margin on the rails' third of it), and the grid puts one VDD and VSS pair in
  each gap of the north macro row, at half the macro step (371.55 um), about 4,800 via
  stacks.
* Placement density. At 0.50 the cells filled a third of the channel and the demand
  there, about 7 um of wire per um² against 5.2 of supply after the layer adjustments,
  overflowed. The target is now 0.30 (plan, Placement density), placement is
  routability-driven as well, and the layer adjustments are 0.45, 0.35, 0.15 and 0.15
  from pin access rather than from what global routing would accept.
* West region. The read-return words stood at the east edge, 2 mm from their reader, and
  the crossing into hb_dq_out took 12.7 ns against its 10 ns bound. The front end, the
  hb_ck sides of the FIFOs and the read-return words are held in a region at the west
  end during global placement. The first r05 placement left the FIFO read muxes outside
  the region, and a global route without extra passes put 12,000 of its 17,959 overflow
  there; with the read pointers inside, the same estimate gave 13,657, spread along the
  region's east edge.
* Ties. Synthesis leaves one tie cell for every constant in the block, so the SRAMs'
  port-1 pins hung on nets across the die (12.75 ns slew on csb1 in r04). Each constant
  pin now gets its own tie cell beside it (157 ties).
* Clock tree. The flow places the upper levels itself: two root buffers below each root
  gate, four group buffers for each half, and leaf buffers of at most 32 registers, all
  by median splits, with a stand-in buffer for the always-on branches and the SRAM gates
  on a root of their own. No delay cells are added for balance.
* Shift mode. scan_en and the resets are held as the tester holds them, and the D, DE
  and GATE pins are not timed in shift (capture paths). The scan-enable delay chain is
  gone.
* Routing. Detailed routing runs to zero violations, and extraction uses sign-off's
  rules at all three corners. An ECO stage for timing and electrical repair on the
  extracted route is written (``make eco``) but was not run into this layout, and
  antennas are not repaired (see Routing).

.. image:: r05_closure.png
   :width: 600

The routed layout (``make gds-picture``).

.. image:: r05_density.png
   :width: 600

Cell density after detailed placement (``make density-map``): peak tile 91.3% at the
DFI pins, 0.3% of the 20 um tiles above 60%.

.. image:: r05_congestion.png
   :width: 600

Global-route demand by gcell, worst layer (``make congestion-map``, counting every net
that touches a gcell, pin access included, so it overstates demand): the west region
carries the most.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage (ss, placement estimates)
     - r04_signoff
     - r05_closure
   * - Global placement
     - density 0.50, timing-driven
     - density 0.30, timing- and routability-driven, west region of 546.8 by 867.7 um for 4,442 cells
   * - After detailed placement, setup / hold WNS (fast)
     - see r02_place
     - -1.90 / -3.07 ns (ideal clocks, port budgets with the full tree)
   * - Core tree after the tree stage, latest sink (derated), both modes
     - 4.47 ns
     - 3.85 ns
   * - hb_ck tree after the tree stage, latest sink (derated)
     - 2.83 ns
     - 2.57 ns
   * - After the tree and mode repairs, fast setup / hold WNS
     - -1.485 ns (r03)
     - -0.09 / -0.21 ns (TNS -0.22)

The shift-mode repair found -3.61 ns of hold before repair, all on the scan_in ports
(input delay 0 against a 3 ns tree), and left +0.10 ns.

Routing
-------

Global routing (adjustments 0.45, 0.35, 0.15, 0.15, 30 extra passes) ended with 320
overflow (met1 102, met2 31, met3 140, met4 47; at most 4 over a gcell's capacity), and
7.85 m of wire::

    met1  469568  255330  54.38%  2 / 0 / 102
    met2  561909  326730  58.15%  0 / 1 / 31
    met3  516402  218075  42.23%  2 / 0 / 140
    met4  344449  145724  42.31%  0 / 2 / 47

With global-route parasitics the fast mode read -11.76 ns of setup (TNS -1,162) with
2,438 slew and 173 capacitance misses. Repair on those parasitics was stopped: in
incremental mode every repeater had its nets routed again by the maze router
(grt::GlobalRouter::updateDirtyRoutes under rsz::RepairDesign::makeRepeater), and the
first pass had not ended after ten minutes. Repair moved to the ECO stage.

Detailed routing reached zero violations in its tenth iteration (iteration 0: 9,910,
iteration 1: 493), 6.57 m of wire, in 32 minutes. r04 had 101,577 after iteration 0 and
79,179 when it was stopped after iteration 1.

::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Metal Spacing        0   2041      0    139     35      8
    Short                0   6775      1    753     89     38      (iteration 0)

Antennas: two attempts failed and are left for the next layout.

* Diodes after detailed routing, at the kit's ratio: ``check_antennas`` found 2,594 nets,
  ``repair_antennas`` put in 9,042 diodes (``GRT-0243 Unable to repair antennas on net
  with diodes`` on some), and the next ``detailed_route`` started again from its first
  pass at 68,100 violations. The loop of up to four such rounds could not finish in the
  session, and the run was stopped.
* Layer jumps, then diodes, on the global route: ``repair_antennas -jumper_only`` found
  1,926 violations and the diode pass after it stopped with ``GRT-0045 Run global_route
  before repair_antennas``.

The layout below therefore comes from the global route of the second attempt (the same
placement, tree and settings, 320 overflow) and a single detailed route, with no antenna
repair. The stage hashes of floorplan to tree were adopted after the shift-mode
constraint change of 279f75e, which no flow stage before the routing reads in a way that
changes its result (the tree stage reads fast mode; the shift-mode repair repairs hold,
and the two pins that the change touches have no hold check).

Sign-off
--------

``signoff run signoff/pollucite_hbb.toml --record`` took 39 minutes (DRC 2,300 s) beside
the own checks. Verdict SIGNOFF FAIL: 21 passed; crossings, routing, drc and lvs failed
only on rows of the pending list that nothing failed under any more, and on one crossing
entry for the resets in shift mode that the new constant resets left unused (removed in
1cfa01f; ``signoff run --only crossings`` then passes 13 of 13); slack and clocks failed;
antenna and electrical were open. The pending list now holds only what still fails.

.. list-table::
   :header-rows: 1

   * - Item
     - r04_signoff
     - r05_closure
   * - Routing (sign-off), DRC, LVS
     - 33,941 markers, 14,842 markers, 725 shorts
     - pass, 0 markers, clean
   * - Setup WNS fast, ss / tt / ff (ns)
     - -5.986 / +1.211 / +1.952
     - -15.376 / -2.017 / +2.284
   * - Setup WNS slow, ss (ns)
     - -3.028
     - -8.255 (2 endpoints)
   * - DFI and HyperBus outputs at ss
     - -1.587 ns, 122 of 132
     - -0.522 ns, 9 of 132
   * - Hold fast and slow, worst corner (ns)
     - -0.203 (tt)
     - +0.017 (ff)
   * - Shift setup / recovery / hold at ss (ns)
     - -2.554 / -1.486 / -1.771 (809 endpoints)
     - +1.790 / pass / -0.550 (3 endpoints)
   * - Slew and capacitance misses at ss
     - 17,358 and 700
     - 4,896 and 207
   * - Antenna nets
     - 269 (with 9,630 diodes)
     - 2,594 (no repair)
   * - Clock-pin slew at tt
     - 570 ps, 28 pins
     - 518 ps, 2,044 pins
   * - hb_ck port skew at ss
     - 0.567 ns
     - pass
   * - IR drop VDD / VSS
     - 0.03% / 0.02%
     - 0.31% / 0.17%
   * - Power on the workload
     - 107.0 mW
     - 96.8 mW (41.9 mW macro estimate)

Worst setup path at ss in fast mode (sign-off's extraction rules, no derate)::

    u_wdat_fifo.storage[1][18]$_DFFE_PP_/Q (sedfxtp_1)   0.049 pF  1.252
    _33834_/Y (o21ai_0)                                  0.003 pF  0.393
    _33835_/Y (o22ai_1)                                  0.493 pF 11.853   slew 16.2 ns
    _33836_/Y (nand2_1)                                            3.078
    ...  u_wdat_fifo.r_data[18]$_DFF_P_/D                slack -8.255 (slow mode)

The read mux of the write data FIFO sits in the west region with the storage words, and
its outputs run unbuffered to the head register in the core side. The slew and
capacitance misses are the same kind of net: no wire repair ran after global routing,
because ``repair_design`` on global-route parasitics routed every repeater's nets again
(see Routing), and the ECO stage that repairs the extracted route was not run into this
layout.

Own checks (``make signoff``'s list, run side by side on final.odb):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree`` (SPEF from sign-off's rules, ss)
     - FAIL: core 4.079 ns fast and 4.119 ns slow, skew 1.241 ns (earliest u_dram_ctl.u_sync_fast_active.q at 2.838 ns, latest u_pb.u_tags.line_tag[2][64] at 4.079 ns); hb_ck 2.721 ns (met), skew 0.614 ns
   * - ``make idle-power`` (tt, rcnom SPEF)
     - PASS: idle 2.645 mW against sustained read 54.540 mW, 4.9%, over one refresh interval
   * - ``make mux-phase``
     - PASS: 6.000 ns
   * - ``make utilization``
     - PASS: 50.46%
   * - ``make scan-flush``
     - PASS: all eight chains
   * - ``make fourstate``, RTL and final netlist
     - PASS: 3,899 samples each
   * - ``make mux-gating``
     - FAIL at ss: dfi_fast NAND gating setup -2.695 ns (the enable's nor2_1 drives 219 fF unbuffered, left behind when the tree stage moved the NAND to the sinks' centroid); ff passes
   * - ``make views``
     - built: 19 views in 305 s

The core tree was 3.1 to 3.8 ns at the tree stage on placement estimates and is 4.08 ns
routed with sign-off's rules, 1.1 ns less than r04's 5.24 ns on the same rules. Its skew
is set by the always-on branch, whose few registers see one light leaf each and come
1.2 ns before the prefetch tags, and by leaf groups that span wide areas, which also
give the clock-pin slews at tt.

What failed or went unchecked
-----------------------------

* ``make signoff`` was not run as one command; its parts ran side by side on the same
  database.
* ``make mux-phase-gates`` on this layout: ff passes (6.000 ns high and low at all six
  offsets, 0.370 ns from dfi_fast to the mux output); at ss the bench's CR1 read gave no
  word at 7,965 ns, so no phase was measured, on a netlist that misses setup by up to
  15 ns at ss.
* The ECO stage (``make eco``) was written but not run.
* Antenna repair is not in the layout.
* The next layout: one repair_antennas pass on the global route, the ECO stage into the
  GDS, smaller leaf groups and a tree of the same depth for the always-on branch without
  light leaves, and the mux's gating logic placed with its NAND.
