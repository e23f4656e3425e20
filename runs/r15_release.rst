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

Sign-off and own checks
-----------------------

The sign-off run inside ``make signoff``: SIGNOFF PASS, 30 passed (record among them);
setup fast ss +0.057 ns, tt +1.710, ff +2.208; slow ss +0.335; shift ss +6.211; outputs
fast ss +0.214 ns (dfi_frequency[0]); TNS 0 everywhere; hold +0.030 ns at ff; clock-pin
slew 126.9 ps; 0 slew or capacitance pins over; DRC, LVS, antenna and routing clean;
wire 6.38 m; 588,820 um2; 109.2 mW; IR 0.176%. Own checks (same figures on the
validation copy): clock-tree FAIL core 4.384 / 4.405 ns, skew 1.515 ns; hb_ck 2.524 /
0.413 ns; idle 5.0%; mux-phase-gates 6.0 ns row FAIL (5.964 ns high at ss), switch and
pulse-width rows PASS; utilization 51.15%; scan-flush, mux-gating PASS. Pictures:
runs/r15_release.png, runs/r15_clock.png (clock nets by branch, ``make clock-picture``).
