r10_closure: r09's route through the ECO, with the cells under the router's last markers mirrored
===================================================================================================

RTL 4f32d0e (frozen). Layout up to the detailed route as in r09_closure (flow of commit
90361c1, on r08's placement); the ECO's mode sessions of both rounds are those of the
committed flow, and its routing that of commits 6f3a7e7 and 3ccc0b9, which mirror the
cells under a kept try's markers. Round 1's route was finished from r09's kept database (its tries 1
to 3 ran under commits 155dd8d and 290a47f, see runs/r09_closure.rst); round 2 and its
routing ran by hand with the commands of the ``make eco`` recipe (flow/route.mk), on 8
threads, and ``make gds`` then wrote the GDS. A ``make gds`` from a clean checkout runs
the whole ECO from r09's detailed route and may take another path through the tries.

Change and why
--------------

* Mirroring at kept markers (flow/eco_route.tcl, commit 6f3a7e7). r09's kept-database
  tries left the same two met1 shorts for 36 iterations, on pins of u_dfi.wrmask_q[5]
  and u_dfi.wrdata_q[35] (sdfrtp_4) among the DFI port registers at the east edge: the
  D and SCE pins of one register against each other, and an SCE pin against a
  neighbour's output net. The marker boxes are now kept beside the partial database.
  Before a resumed try, each standard cell whose outline holds a marker and that has a
  pin on its nets is mirrored about its vertical axis in its row; its nets, and the
  signal nets of cells within 5 um of the marker, are routed anew.

ECO routing
-----------

.. list-table::
   :header-rows: 1

   * - Try
     - Nets
     - Result
   * - Round 1, try 4 (resumed from r09's kept database, 07:37)
     - 61 (u_dfi.wrmask_q[5] and u_dfi.wrdata_q[35] mirrored)
     - 0 violations after 16 iterations (28 minutes); 6.38 m; flow's view fast -2.01 ns (TNS -48.95), hold +0.01 ns, 241 slew / 8 capacitance misses
   * - Round 2, try 1 (08:10)
     - 438
     - 7,356 violations after the first iteration, 3 after the 25th: two met1 shorts (dfi_wrdata_p1[4] against net21030; _01090_ against net17695 on u_dfi.wrdata_q[38]) and a met2 spacing (net21421 against VDD)
   * - Round 2, try 2 (08:59, resumed)
     - 80 (u_dfi.wrdata_q[38] mirrored)
     - DRT-1231 on u_dfi.wrdata_q[33] RESET_B in the 4th iteration (09:02), after which one router worker stayed in its maze search (FlexGridGraph::search, read with gdb) and the session did not end; stopped by hand at 09:28
   * - Round 2, try 3 (09:28, resumed)
     - 81 (u_dfi.wrdata_q[38] mirrored; RESET_B net listed)
     - 0 violations after 22 iterations (10:05); diode round 1: 493 nets, 1,664 diodes; 18,782 violations after the first iteration, 8 after the 25th
   * - Round 2, try 4 (10:54, resumed)
     - 74 (hold21516 and u_dfi.wrdata_q[33] mirrored)
     - DRT-1231 on u_dfi.wrdata_q[9] RESET_B; its net listed
   * - Round 2, try 5 (10:58, resumed)
     - 75
     - 1 marker after 25 iterations (met1, net15049)
   * - Round 2, try 6 (11:34, resumed)
     - 39 (u_dfi.wrdata_q[58] mirrored)
     - 0 violations after 15 iterations; diode rounds of this try: 52 nets (196 diodes), routed to 0 in 15 iterations; a third round, 2 markers after 25 iterations (dfi_ras_n_p0 against the VDD rail on met1; u_sched.access_wait[19] against net21498 on met2), neither inside a cell with a pin on its nets
   * - Round 2, try 7 (12:12, resumed)
     - none
     - stopped at once: the resumed try required a cell to mirror (commit 3ccc0b9 removes that rule)
   * - Round 2, try 7 again (12:32, resumed, flow of 3ccc0b9)
     - 71 (no cell mirrored; the marker nets and 58 nets near them)
     - 1,434 violations after the first iteration, 284 after the 11th (12:50); stopped by hand at 12:56, at the end of the session, so that the kept database stays whole

Every marker of both rounds lay among the DFI port registers and port buffers within
40 um of the east core edge (x = 2,760 to 2,795 um, y = 995 to 1,033 um). The column of
sdfrtp_4 output registers there, with their port buffers, hold delay cells and the
scan-enable trees that run along it, is the densest routing of the block; the ECO's
hold cells in slow mode (47 in round 1, 23 in round 2) land in it. The mirroring
clears the markers that sit in one cell; the cause is the column's density, which the
next placement should spread (padding on the DFI port registers).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r08_closure
     - r10_closure
   * - ECO round 2, fast session
     - 66 resized and 19 buffers (wires); 127 resized (setup); 5 hold buffers
     - 35 resized and 10 buffers on 52 nets (wires), 9 split buffers on 4 nets; 121 resized and 9 pin swaps (setup, estimate -1.145 to -0.366 ns, 3 endpoints left, worst dfi_wrdata_p0[31]); 1 hold buffer; 12 hold endpoints (u_dfi.fill_wdata, worst -0.054 ns) left with less than 0.8 ns of setup room
   * - ECO round 2, shift and slow sessions
     - 0 and 31 hold buffers
     - 1 and 23 hold buffers; 438 nets to route
   * - Flow's final view, fast mode
     - -1.61 ns (TNS -43.0), hold +0.02 ns, 430 slew / 18 capacitance misses
     - not yet read (round 2 not routed)

Sign-off
--------

None yet. When the session ended (12:56), round 2's routing was in its try 7;
the GDS, the whole sign-off run, the own checks and the views wait for it, and the
sign-off figures of the README stay r08_closure's.

Next
----

Resume try 7 from the kept database (build/flow/6_eco_partial.odb with its .boxes and
.markers, and 6_2_3_slow.odb.access), finish round 2's diode rounds, then ``make gds``,
the whole sign-off run, the own checks and the views. For the next placement, spread the
DFI output-register column at the east edge (placement padding on the u_dfi port
registers and port buffers), so that the ECO's hold cells fit there, and give each ECO
routing try a time limit.

What failed or went unchecked
-----------------------------

* The ECO of this layout did not run as one ``make`` command: round 1's route was
  finished from r09's kept database, and round 2 ran by hand with the recipe's
  commands, with try 2 stopped by hand.
* A router worker can stay in its maze search after DRT-1231 (try 2); the recipe has
  no time limit on a try, so such a try must be stopped by hand.
* STA-1651 in the ECO's shift and slow sessions (an antenna diode named in the SPEF is
  not connected to the net the SPEF gives it) was traced: the fast session moves loads,
  diodes among them, to new nets (for example ANTENNA_31, ANTENNA_29 and ANTENNA_12743
  from _00255_ to net22077, the net of clone22127), which the SPEF of the route before
  it does not know. Those nets have no parasitics in the later sessions' view, as the
  second round allows for.
