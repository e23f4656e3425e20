Runs
====

One row for each run that decided something. Figures come from the run's own
reports. Placed timing uses placement parasitics and ideal clocks; setup is read at
ss_100C_1v60 and hold at ff_n40C_1v95, in the mode's own SDC. Placed cells count
standard cells without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS fast / slow (ns)
     - Setup TNS fast / slow (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Placed cells, area (um2)
   * - r01_place
     - abf8270
     - detailed placement
     - -6.82 / -4.99
     - -12,148 / -11,586
     - -0.18 (before the tree)
     - not routed
     - not run
     - 39,678, 430,000 (about)
   * - r02_place
     - 4f32d0e
     - detailed placement
     - +0.405 / +0.876
     - 0 / 0
     - -0.175 (before the tree)
     - not routed
     - not run
     - 37,204, 430,045

   * - r03_cts
     - 4f32d0e
     - global route (stopped in repair)
     - -1.485 / +0.869
     - -26.9 / 0
     - -0.168 (ff, slow mode); -3.48 (ss, shift)
     - 0
     - not run
     - not reported

   * - r04_signoff
     - 4f32d0e (frozen)
     - GDS, whole sign-off run (SIGNOFF FAIL), detailed routing stopped after two iterations
     - -5.986 / -3.028 at ss (tt +1.211 / +1.211)
     - -2,669 / -27.4
     - -0.148 fast and slow; -1.771 shift (ss)
     - 0 (global); 33,941 router markers
     - 14,842 markers, 725 LVS shorts
     - 39,835, 521,593 (sign-off area, diodes included)

   * - r05_closure
     - 4f32d0e (frozen)
     - GDS, whole sign-off run (SIGNOFF FAIL, on pending rows it made stale and on slack and clocks); detailed routing to zero violations
     - -15.376 / -8.255 at ss (tt -2.017 / +0.781)
     - -2,276 / -10.7
     - +0.017 fast and slow (ff); -0.550 shift (ss, 3 scan_in paths)
     - 320 (global); 0 router violations
     - 0 markers, LVS clean
     - 503,824 (sign-off cell area)

   * - r06_closure
     - 4f32d0e (frozen)
     - GDS, whole sign-off run (SIGNOFF FAIL: 177 ECO nets left unrouted, fast setup and outputs at ss, hold at tt and ff, port skew); ECO stage in the layout
     - -0.883 (outputs -1.286) / met at ss
     - -58.2 / 0
     - -0.073 (ff, every mode, 14 scan-data endpoints); ss met
     - 0 (global); 0 router violations
     - 150 markers (minimum area on the double-width clock nets), 177 LVS opens
     - 571,733 (sign-off cell area, diodes included)
   * - r07_closure
     - 4f32d0e (frozen)
     - GDS; sign-off slack, clocks, electrical, antenna and routing only (routing pass). Tree with a sub-group level and four roots, no wide rule, ECO hold cells, ECO routing retries on DRT-1231
     - -2.806 (outputs -0.358) / not read
     - -208.1 / not read
     - met in every mode and corner
     - 0 (global); 0 router violations after the ECO
     - not run
     - not read

   * - r08_closure
     - 4f32d0e (frozen)
     - GDS, whole sign-off run (SIGNOFF FAIL: 25 passed, antenna, slack and electrical open, clocks failed only on its unused pending row). Repair on the global route, a second ECO round, clock buffers for far register clock pins
     - -0.797 (outputs -1.614) / met at ss
     - -21.9 / 0
     - met in every mode and corner
     - 0 (global); 0 router violations after the ECO
     - 0 markers, LVS clean
     - 534,805 (the cell area of ``make utilization``, 44,557 instances)

   * - r09_closure
     - 4f32d0e (frozen)
     - ECO round 1 (not finished in the session). Clock drivers for the SRAM pins, gate cells on the always-on roots, no weak repeaters, split loads, router iteration cap with retries
     - flow's extracted view after detailed routing -1.86 / not read
     - -48.4 / not read
     - -0.13 (flow's view, before the ECO)
     - 0 (global); 0 router violations before the ECO
     - not run
     - not read

   * - r10_closure
     - 4f32d0e (frozen)
     - GDS, whole sign-off run (SIGNOFF FAIL: 25 passed; antenna fails on its unused pending row, clocks on the scan_ck port skew in shift, 1.418 ns). r09's route; cells under the router's kept markers mirrored; round 2 routed in eleven tries, by hand
     - -0.634 (outputs -0.379) / +0.368
     - -6.85 (endpoints' sum) / 0
     - +0.026
     - 0 (global); 0 router violations
     - clean; LVS clean
     - 65,054 placed (sign-off), 587,508

   * - r11_closure
     - 4f32d0e (frozen)
     - GDS by one ``make gds`` from placement (DFI port column spread), then the ECO's trim stage; whole sign-off run on each: r11 SIGNOFF OPEN (25 passed), r11t SIGNOFF FAIL (25 passed; antenna fails only on its unused pending row, now removed), r11b (committed flow, driver buffers) SIGNOFF OPEN (26 passed)
     - r11 -1.030, r11t -0.200, r11b -0.216 (outputs -0.496) / +0.325
     - r11b -2.59 (endpoints' sum) / 0
     - +0.029
     - 0 (global); 0 router violations
     - clean; LVS clean
     - 65,283 placed (sign-off), 588,748
   * - r12_closure
     - 4f32d0e (frozen)
     - GDS from r11's ECO database with three versions of the trim stage (output buffers off repeater detours, sizing, weak-driver buffers, margins); whole sign-off run on r12 and r12b: r12 SIGNOFF FAIL (25 passed; antenna 1 net, hold -0.004 ns), r12b SIGNOFF FAIL (26 passed; setup, and the unused output-setup row); r12c not signed off (flow's view -0.99 ns)
     - r12 -0.020, r12b -0.012 (outputs met) / r12b +0.328
     - r12b -0.012 / 0
     - r12 -0.004, r12b +0.028
     - 0 (global); 0 router violations
     - clean; LVS clean
     - r12b: count not read, 603,630
   * - r13_release
     - 4f32d0e (frozen)
     - ``make signoff`` from a clean clone (held once after the GDS for ``signoff run --record``, restarted once at the trim stage): SIGNOFF OPEN, 29 passed, only slack open; release 1.0
     - -0.016 (outputs +0.197) / +0.330
     - -0.016 / 0
     - +0.028
     - 0 (global); 0 router violations
     - clean; LVS clean
     - count not read, 604,425
   * - r14_release
     - 4f32d0e (frozen)
     - ``make signoff`` from a clean clone (stopped once after the trim stage and continued with the sizing stage; sign-off record before the final ``make signoff``): SIGNOFF PASS, 29 passed; release 1.1. Two clock tree trials at the tree stage (pocket blockage, added buffer level), neither kept
     - +0.024 (outputs +0.197) / +0.330
     - 0 / 0
     - +0.028
     - 0 (global); 0 router violations
     - clean; LVS clean
     - count not read, 604,437
   * - r15_release
     - 4f32d0e (frozen)
     - ``make signoff`` as one command from a clean clone of 53a4d0d (ECO, trim, sizing and final stages with one SDC mode a corner; sizing stage's slew step): SIGNOFF PASS, 30 passed; release 1.2. Own checks: clock-tree and the 6.0 ns row of mux-phase-gates fail, every other passes
     - +0.057 (outputs +0.214) / +0.335
     - 0 / 0
     - +0.030
     - 0 (global); 0 router violations
     - clean; LVS clean
     - 65,253 placed (sign-off), 588,820
   * - r16_tree
     - 4f32d0e (frozen)
     - tree stage of flow variant core_region (core registers east of the west region, mirrored west macros, inverting taps and leaves): core tree 2.664 to 3.171 ns fast, 3.209 ns slow, skew 0.507 ns against 3.2 and 0.45 ns, not routed; placed timing with ideal clocks as listed
     - -2.95 / -2.13 (placed)
     - -938.4 / -14.4 (placed)
     - -0.17 (placed)
     - not routed
     - not run
     - not counted
   * - r17_release
     - c573165
     - ``make gds`` from a clean clone of c573165 (trim stage mended in the clone as 8651243, 6c6c5e9 and bd1837b), sign-off at b653f3f: SIGNOFF FAIL, 26 passed, output setup (dfi_frequency[0]) and scan_ck port skew on pending rows. Own checks: clock-tree and the 6.0 ns row of mux-phase-gates fail, every other passes
     - +0.053 (outputs -0.124) / +0.598
     - -0.124 (outputs) / 0
     - +0.027
     - 0 (global); 0 router violations
     - clean; LVS clean
     - 31,201 (sign-off size), 588,820
   * - r18_ports
     - c573165
     - ``make gds`` at 4a7ec80 on run r17_release's stages (make reran the new port timing stage, the final extraction and the GDS), sign-off at bb5b6d7: SIGNOFF PASS, 29 passed. Own checks: clock-tree and the 6.0 ns row of mux-phase-gates fail, every other passes
     - +0.052 (outputs +0.251) / +0.598
     - 0 / 0
     - +0.026
     - 0 (global); 0 router violations
     - clean; LVS clean
     - 31,201 (sign-off size), 588,822

Records: `r01_place.rst`, `r02_place.rst`, `r03_cts.rst`, `r04_signoff.rst`, `r05_closure.rst`, `r06_closure.rst`, `r07_closure.rst`, `r08_closure.rst`, `r09_closure.rst`, `r10_closure.rst`, `r11_closure.rst`, `r12_closure.rst`, `r13_release.rst`, `r14_release.rst`, `r15_release.rst`, `r16_tree.rst`, `r17_release.rst`, `r18_ports.rst`. From r04 on,
timing is sign-off's, on the extracted layout with 5% derates, and cells are counted
without taps, fill and antenna diodes. Run r16_tree was not routed, and its figures are
placed timing.
