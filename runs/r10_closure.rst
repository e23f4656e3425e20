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
   * - Round 2, try 8 (next session, 13:05, resumed from try 6's kept database, flow of 3ccc0b9)
     - 71, as try 7
     - 9 markers after 25 iterations (13:34)
   * - Round 2, try 9 (13:34, resumed)
     - 116 (u_dfi.wrdata_q[6] and u_dfi.wrdata_q[13] mirrored)
     - 5 markers after 25 iterations
   * - Round 2, try 10 (14:04, resumed)
     - as listed by try 9's markers
     - 1 marker after 25 iterations (met1, _01066_ against net15053)
   * - Round 2, try 11 (14:21, resumed)
     - as listed by try 10's marker
     - 0 violations; diode round 1: 6 nets, 46 diodes, routed to 0; 0 antenna nets left (15:13)

Beside tries 8 to 11, two tries ran in a scratch copy with the window for neighbouring
nets at 0 um instead of 5 um (22 and 19 nets); both ended with markers (1 and 2) after
a diode round, and their result was not used.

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
     - -1.30 ns (TNS -22.84), hold +0.03 ns, 121 slew / 6 capacitance misses

Sign-off
--------

Whole ``signoff run signoff/pollucite_hbb.toml --record`` on r10's final database, in the
session after the record above (build/signoff/r10, 15:15 to 15:38, beside run
r11_closure's): SIGNOFF FAIL, 25 passed. Antenna failed only because its pending row
had no miss under it (0 nets over the ratio); clocks failed on the scan_ck port skew in
shift mode at ss (1.418 ns against 1.2 ns, 2 of 134 port registers:
u_rret_fifo.gen_wptr_sync[3] at 3.036 ns against a mean of 4.454 ns); slack and
electrical open on their pending rows. Setup in fast mode at ss -0.634 ns (43 of 20,733
endpoints, u_dfi.fill_wdata[16] from dfi_rddata_p0[16]), outputs -0.379 ns (3 of 132,
dfi_wrdata_p0[31]); every other mode and corner met; hold +0.026 ns (ff). Slew 121 and
capacitance 6 pins over at ss (worst _47574_/A 2.541 ns; SRAM dout0 pins of up to
32.5 fF against 27.56 fF). Wire 6.37 m, 0 router violations, DRC and LVS clean, IR
0.19%, power 109.38 mW.

Own checks (one by one, on the same database): clock-tree FAIL (core 4.319 ns fast,
4.392 ns slow, skew 1.456 ns; hb_ck 2.545 ns, skew 0.429 ns, met), idle power PASS
(5.2%), utilization PASS (51.13%), scan flush, four-state (RTL and netlist) and mux
gating PASS, views built. mux-phase-gates was not run on r10.

Run r11_closure (runs/r11_closure.rst) supersedes this layout: it is made by one
``make gds`` from placement.

What failed or went unchecked
-----------------------------

* The ECO of this layout did not run as one ``make`` command: round 1's route was
  finished from r09's kept database, and round 2 ran by hand with the recipe's
  commands, with try 2 stopped by hand.
* A router worker can stay in its maze search after DRT-1231 (try 2); the recipe has
  no time limit on a try, so such a try had to be stopped by hand (commit 10aeffd
  gives each try two hours).
* STA-1651 in the ECO's shift and slow sessions (an antenna diode named in the SPEF is
  not connected to the net the SPEF gives it) was traced: the fast session moves loads,
  diodes among them, to new nets (for example ANTENNA_31, ANTENNA_29 and ANTENNA_12743
  from _00255_ to net22077, the net of clone22127), which the SPEF of the route before
  it does not know. Those nets have no parasitics in the later sessions' view, as the
  second round allows for.
