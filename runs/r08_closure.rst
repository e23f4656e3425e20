r08_closure: repair on the global route, a second ECO round and clock buffers for far sinks
=============================================================================================

RTL 4f32d0e (frozen). Flow of commit d31eadb (repair on the global route) and the ECO of
commit c93dda4 (second ECO round, clock buffers for far sinks, delay cells in
passes): ``make gds`` on 8 threads from the tree stage of r07, whose placement and tree
were rebuilt on this machine from synthesis with the same result (global route 0
overflow, 7.48 m, fast -1.32 ns, 979 slew misses, as in r07).

Run r07_closure reached detailed routing with 979 slew misses and fast setup at -1.32
ns on the global route, because wires and setup were repaired only on placement
estimates; the route made that -2.26 ns, and the single ECO round, whose changed nets
have no parasitics in its view, ended at -2.81 ns with 994 slew misses. It also left 18
clock pins over 150 ps at tt: the ring's last register 1,053 um from its leaf buffer,
and the core mux's enable and reset flops at the far end of the PHY-clock trunks.

Changes and why
---------------

* Repair on the global route (flow/route.tcl). repair_design, then repair_timing for
  setup and fast-mode hold, on the global route's parasitics and outside incremental
  mode, with the moved cells' nets routed again. On this global route it took about two
  minutes: 979 slew misses became 26, fast setup -1.32 ns (TNS -98.7) became -0.39 ns
  (TNS -1.74), hold +0.02 ns.
* Second ECO round (flow/route.mk). The three mode sessions run again on the parasitics
  of the first round's route, and only the second round repairs antennas. Each routing
  session keeps the retry on DRT-1231.
* Clock buffers for far sinks (flow/eco.tcl, fast session of each round). A register
  clock pin more than 350 um from its net's driver gets a clkbuf_8 at the centre of its
  group, and the net's near sinks one of their own, so that the long wire drives only
  buffer inputs. The first round added 9: the ring's last register and its leaf's nine
  near sinks, the enable and reset flops at the ends of the dfi_fast and dfi_slow
  trunks, the SRAM clock pins behind the prefetch bank gates and one write-buffer SRAM.
* Delay cells in passes (flow/eco.tcl). A hold endpoint left by repair_timing -hold
  gets dlygate4sd1_1 cells, one a pass for up to three passes, while its setup slack at
  ss is at least 0.8 ns (r07 required 1.5 ns and left 12 endpoints).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r07_closure
     - r08_closure
   * - Global route (before repair)
     - 0 overflow, 7.48 m, fast -1.32 ns (TNS -98.7), 979 slew and 54 capacitance misses
     - the same
   * - Repair on the global route
     - none
     - 229 resized and 183 buffers (wires); 134 resized, 20 buffers, 4 clones (setup); 7 hold buffers. Fast -0.39 ns (TNS -1.74), hold +0.02 ns, 26 slew and 4 capacitance misses
   * - Antenna pass on the global route
     - 2,225 jumpers, 18,667 diodes
     - 2,186 jumpers, 18,294 diodes (three iterations)
   * - Detailed route
     - 0 violations in 5 iterations, 6.47 m
     - 0 violations in 9 iterations (30,037, 13,062, 11,473, 567, 25, 6, 2, 2, 0), 6.47 m
   * - Extracted, fast mode (flow's view, scan_en free)
     - -2.26 ns (TNS -170.4), 4,972 slew and 120 capacitance misses
     - -1.80 ns (TNS -43.9), hold -0.15 ns, 3,458 slew and 64 capacitance misses
   * - ECO round 1, fast session
     - 671 resized, 110 buffers, 4 hold buffers, 2 delay cells
     - 9 clock buffers; 455 resized and 76 buffers (wires); 101 resized (setup); 5 hold buffers; 15 delay cells in two passes, 3 endpoints left without setup room
   * - ECO round 1, shift and slow sessions
     - 0 and 51 hold buffers
     - 0 and 42 hold buffers
   * - ECO round 1, route
     - (the only round)
     - 2,448 nets; DRT-1231 twice (u_pb.u_tags.sector_valid[228] and pointer[3] RESET_B), third session 0 violations in 14 iterations, 6.40 m; extracted fast -1.96 ns (TNS -165.6), 614 slew and 41 capacitance misses
   * - ECO round 2, fast session
     - none
     - 66 resized and 19 buffers (wires), 18 RSZ-0075 (no buffering on extracted parasitics); 127 resized (setup, estimate -1.615 ns); 5 hold buffers; 2 endpoints left without setup room
   * - ECO round 2, shift and slow sessions
     - none
     - 0 and 31 hold buffers
   * - ECO round 2, route and antennas
     - three sessions; diode rounds 460 / 39 / 5
     - 556 nets; DRT-1231 twice (u_wcb.u_tags.dirty[85] and u_pb.u_tags.sector_valid[355] RESET_B), third session (558 nets) 0 violations in 22 iterations; diode rounds for 427, 44 and 14 nets (1,160, 212 and 88 diodes), each routed to zero; 13 nets left in the router's check; 6.40 m
   * - Flow's final view, fast mode
     - -2.81 ns (TNS -237.4), hold +0.03, 994 slew / 58 capacitance misses
     - -1.61 ns (TNS -43.0), hold +0.02 ns, 430 slew / 18 capacitance misses

Where the setup misses come from
--------------------------------

Read on the first round's extracted route (fast mode, ss). The worst path runs from the
write data FIFO's read pointer (u_wdat_fifo.rptr_gray[3]) to its read register
(u_wdat_fifo.r_data[95]); its launch clock arrives at 3.90 ns and its capture clock at
2.41 ns, and a nand2_1 on the way drives 122 fF at a 1.94 ns slew::

    3.904 ^ u_wdat_fifo.rptr_gray[3]$_DFF_PN0_/CLK (sdfrtp_4)
   15.021 v _31681_/Y (sky130_fd_sc_hd__nand2_1)     cap 0.122  slew 1.941  delay 1.586
   16.343 ^ u_wdat_fifo.r_data[95]$_DFF_P_/D           slack -1.961

Of the 315 failing endpoints, 199 are prefetch sector-valid bits (from the miss line
u_pb.u_tags.allocate_line and u_pb.inv_pending, whose path holds a clkbuf_1 that the
repair placed as a wire buffer and that the route then loaded with 203 fF, 2.87 ns), 41
are write-data fill registers and 52 the write data FIFO's read registers. The launch-to-capture clock
difference of about 1.5 ns (0.8 ns of it returned as reconvergence pessimism) is the
core tree's spread (plan, Clock tree budgets).

The slew misses sit on long nets: on the detailed route u_sched.queue_data[3][101] (3
pins, half-perimeter 336 um) has 1,311 um of wire and 0.30 pF, against 0.06 pF in the
placement estimate; its global-route guide already runs that detour. The congestion
map below shows the channel between the macro rows full: 25% of gcells over 0.9 and 15%
over 1.0 of their adjusted capacity on the worst layer, although the global router
reports no overflow. The cell density is about a third throughout the channel, so the
demand is wire, not cells.

.. image:: r08_density.png
   :width: 600

Cell density after detailed placement (``make density-map``), the same as r07's.

.. image:: r08_congestion.png
   :width: 600

Global-route demand by gcell, worst layer (``make congestion-map`` on the guides after
the repair and the antenna pass).

Sign-off
--------

``signoff run signoff/pollucite_hbb.toml --record`` on the final database
(build/signoff/r08, 22 minutes, DRC the longest at 1,346 s): SIGNOFF FAIL, 25 checks
passed; antenna, slack and electrical open on their pending rows; clocks failed only on
its pending row for clock-pin slew, under which nothing failed any more. With r08's
pending rows (that row removed, the others brought to r08's figures), ``signoff run
--only clocks,slack,electrical,antenna`` (build/signoff/r08p) gave clocks PASS (27 of 27)
and the other three OPEN. The whole run was not repeated.

.. list-table::
   :header-rows: 1

   * - Item
     - r07_closure (partial run)
     - r08_closure
   * - Routing, DRC, LVS (sign-off)
     - routing pass; DRC and LVS not run
     - routing 6 of 6, DRC 3 of 3 (no marker), LVS 11 of 11
   * - Setup WNS fast, ss
     - -2.806 ns, 282 of 20,724 endpoints, TNS -208.1
     - -0.797 ns, 89 of 20,725 endpoints, TNS -21.9 (u_wdat_fifo.r_data[78] to u_wcb.entry_index_q[1]); tt and ff met; slow and shift met at every corner
   * - DFI and HyperBus outputs at ss
     - -0.358 ns, 4 of 132
     - -1.614 ns, 2 of 132 (dfi_wrdata_p0[1]: u_dfi.wrdata_q[1] drives 565 fF of wire, which the ECO could not buffer, RSZ-0075)
   * - Hold, every mode and corner
     - met
     - met
   * - Port skew and clock-pin slew
     - port skew met; clock-pin slew 351 ps at tt on 18 pins
     - both met
   * - Slew and capacitance, ss / tt / ff
     - 994 and 58 pins at ss
     - 430 / 97 / 84 and 18 / 7 / 1 pins (worst a scan link into u_sched.queue_data[0][4] SCD, 3.52 ns, with its antenna diodes)
   * - Antenna nets
     - 4
     - 13: 9 at SRAM inputs, 4 at cell inputs on met1 and met2
   * - IR drop, power
     - not run
     - 0.16% VDD, 0.18% VSS; 109.45 mW (with the SRAM estimates)
   * - Wire, cell area (sign-off)
     - 6.47 m after detailed routing
     - 6.40 m, 584,238 um2

Own checks of ``make signoff``, each run alone on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree`` (ss, sign-off's extraction rules)
     - FAIL: core 4.562 ns fast, 4.720 ns slow (latest u_pb.u_data.u_p3 clk0; earliest u_dram_ctl.state[8] at 2.702 ns), skew 1.860 ns; hb_ck 2.607 ns, skew 0.531 ns
   * - ``make idle-power`` (tt, rcnom SPEF, window of one refresh interval with its power-down exit and entry)
     - PASS: 3.516 mW against 67.439 mW, 5.2%
   * - ``make mux-phase`` (RTL)
     - PASS: 6.000 ns
   * - ``make mux-phase-gates`` (ss and ff SDF)
     - FAIL: ss 5.987 ns high and 6.013 ns low, ff 6.002 ns high and 5.998 ns low, at all six offsets and alike in steady fast mode (duty-cycle distortion of 13 ps at ss and 2 ps at ff; r06_closure 28 and 46 ps)
   * - ``make utilization``
     - PASS: 51.10%
   * - ``make scan-flush``
     - PASS: 8 chains, 7,460 flops
   * - ``make fourstate``, RTL and final netlist
     - PASS, 3,899 samples each
   * - ``make mux-gating``
     - PASS: dfi_fast NAND setup 3.204 ns and hold 1.718 ns at ss, 4.793 and 0.561 ns at ff
   * - ``make views``
     - built, 19 views (184 s); insertion delays in the integration notes

The core tree got later than r06's (3.604 ns): r07's tree was already about 4.2 ns at
placement estimates, and the SRAM clock pins behind the prefetch bank gates, 379 to 794
um away, now hang on their own clock buffer, which removes their 1.4 ns edge at ss but
adds a stage.

What failed or went unchecked
-----------------------------

* Fast setup at ss, two DFI outputs, 430 slew and 18 capacitance pins and 13 antenna
  nets remain. Most are long nets that the global router detours through the full
  channel; repair_design on extracted parasitics cannot buffer some drivers (RSZ-0075, 18
  in the second round's fast session), and a wire repeater sized on the global route
  (clkbuf_1) stays on the worst path with 108 fF of routed load.
* The core tree misses insertion and skew by more than before (see above); the tree rows
  stay pending with r06's figures as the best.
* The ECO's routing met DRT-1231 on four RESET_B pins in u_pb.u_tags and u_wcb.u_tags and
  needed three sessions in each round; the retry served each time.
* The whole sign-off run was not repeated with the final pending list, and ``make
  signoff`` was not run as one command; its parts were run one by one on this database.
* Placement and the tree stage were rebuilt from synthesis on this machine and gave the
  same global route as r07 (7,479,110 um, -1.32 ns), which is taken as the same layout up
  to the route stage; the stage logs were not compared line by line.

