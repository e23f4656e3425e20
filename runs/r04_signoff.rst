r04_signoff: first full pass to GDS and the whole sign-off run
================================================================

RTL 4f32d0e (frozen), flow and configuration as of commit b55ee05, ``make place``, ``make cts``,
``make route`` and ``make gds`` on 8 threads, then ``signoff run`` in every mode at
its slow, typical and fast corners. The layout is complete but not clean, and the
run's verdict is
SIGNOFF FAIL: 22 checks passed and routing, antenna, drc, lvs, slack, clocks and
electrical failed.

.. image:: r04_signoff.png
   :width: 600

Flow changes for this run
-------------------------

Run r03_cts showed three faults in the flow itself, which were fixed first.

* ``flow/scan_free.sdc`` removed scan_en's input delay without naming its clock, so
  every stage kept the 22 ns ring_ck delay and saw a -15.7 ns path on the scan
  enable, which repair kept chasing.
* The stitch left each scan_out's tie buffer on a net with the port's name, and a
  netlist written from the database joined the two (sign-off structure: eight nets
  with drivers that can fight).
* Output registers stood up to 900 um inland, where placement with ideal clocks had
  left them, and the tree's insertion delay then ate their budgets. Every register
  that drives an output through buffers is now moved to its port's edge after global
  placement (124 registers).

The tree stage now repairs fast mode, then hold in shift mode (four clock delay cells
at the root of the scan-enable tree give it +0.35 ns of hold at ff) and in slow mode,
each in its own session, and a last fast pass repairs what those changed. Wires are
repaired on placement estimates before global routing, because ``repair_design`` on
global-route parasitics did not pass its first net in 16 minutes.

Clock tree
----------

The core insertion delay misses its 3.5 ns limit. Before this run four ways to
shorten it were tried on r02's placement, tree stage only, placement estimates at
ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core insertion (ns)
     - Result
   * - Tree builder, 4 buffer levels below each root gate (r03)
     - 3.859
     - kept
   * - A clkbuf_16 repeater halfway along the 1.45 mm trunk from the east edge
     - 4.043
     - slower: the repeater costs more than the sharper edge saves at the NANDs
   * - The same, with sink clusters of 30 and 100 um
     - 4.043
     - slower, larger leaves
   * - Own tree of three clkbuf_16 levels (root, 16 branch buffers, leaves of 30)
     - 5.060
     - slower: each branch buffer drove 0.49 pF (0.97 ns)
   * - Own tree of four clock-inverter levels
     - about 2.2 ns below the gate, as the tree builder
     - no gain, and the balancing cells ahead of a single root then drove the whole trunk

The tree builder's result stayed. In this run the registers moved to the edges
stretch the tree further:

.. list-table::
   :header-rows: 1

   * - Stage (ss_100C_1v60, no derate)
     - Core insertion, skew (limit 3.5, 0.6 ns)
     - hb_ck insertion, skew (limit 3.0, 0.5 ns)
   * - After the tree, placement estimates, both modes
     - 4.366 / 4.465, 0.841
     - 2.832, 0.740
   * - Routed, extracted (``make clock-tree`` with the route's SPEF), fast / slow
     - 4.952 / 4.948, 1.276
     - 3.386, 1.155

The latest core sinks are the read-return FIFO's words and the DFI control registers
at the east edge; the balancing put two clkdlybuf4s50 cells (1.9 ns) ahead of the
ungated branch to meet the gated branches' mean, and the edge registers then come
0.6 ns after it. Every tree figure misses its limit.

Routing
-------

Global routing ended with no overflow (met1 to met4, adjustments 0.3, 0.15, 0.1 and
0.1, 5.97 m of wire) after 21 extra iterations. Antenna repair put in 9,630 diodes
over five rounds and left 92 violations for the detailed router. With global-route
parasitics the fast mode read -2.84 ns of setup (TNS -170) and -0.50 ns of hold.

Detailed routing was stopped after the router's iterations 0 and 1 (one hour on 8
threads), which left 79,179 violations, almost all shorts and spacing on met1 (42,758
shorts) and met2 (15,524 shorts). Of the 20,206 markers in the router's report, 12,645
lie between x = 800 and 1,200 um and 16,556 between y = 600 and 1,200 um: the west half
of the channel, where the tags, the crossing FIFOs and the front end meet. Global
routing saw no overflow there, so its adjustments (0.3 on met1, 0.15 on met2) leave
the detailed router far less room than they promise. After detailed routing 269 nets
still break the antenna rule. Extracted timing in the flow's own session (fast mode,
both corners) read -5.68 ns of setup (TNS -2,469) and -0.70 ns of hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances (no taps or fill)
     - Utilization with taps and macros
   * - Placed
     - 37,214
     - 49.06%
   * - After the tree and the mode repairs
     - 39,822
     - 49.90%
   * - Routed
     - 39,835
     - 49.90%

Sign-off
--------

``signoff run signoff/pollucite_hbb.toml --record`` took 50 minutes, most of it
the DRC deck (2,655 s). Passed: lock, design, size, structure, equiv,
bench, coverage, crossings, gatesim, rtl, mutants, grid, placement, macros, power, ir,
parasitics, corners, constrained, exceptions, sdc and goals. Not applicable: frozen,
rebuilt, levels, faults and record (the run wrote runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
   * - fast
     - -5.986 (TNS -2,669) / +1.211 / +1.952
     - -0.148 / -0.203 / -0.150
   * - slow
     - -3.028 (TNS -27.4) / +1.211 / +1.952
     - -0.148 / -0.203 / -0.150
   * - shift
     - -2.554 (TNS -702.9) / +3.421 / +6.126
     - -1.771 / -1.064 / -0.678

Some lines of the failing checks::

    FAIL  slack   setup/fast/ss_100C_1v60: -5.9858 ns, u_pb.inv_pending_line[8] to u_pb.u_tags.allocated[0]; 1103 of 20641 endpoints miss
    FAIL  slack   output_setup/fast/ss_100C_1v60: -1.5869 ns, u_dram_ctl.frequency_slow to dfi_frequency[0]; 122 of 132 endpoints miss
    FAIL  slack   hold/shift/ss_100C_1v60: -1.7706 ns, scan_en to u_wcb.entry_data_q[41]/SCE; 809 of 28085 endpoints miss
    FAIL  clocks  port_skew/fast/ss_100C_1v60/hb_ck: 0.56685 ns (at most 0.5); 7 of 61 port registers over
    FAIL  clocks  slew/fast/tt_025C_1v80: 570.26 ps (at most 150), u_dram_ctl.dfi_init_start/CLK; 28 of 7468 pins over
    FAIL  electrical  slew/fast/ss_100C_1v60: 17358 pins over; worst u_wcb.u_data.u_w0.u_macro/csb1 12.75 ns (at most 1)
    FAIL  antenna nets: 269 nets break an antenna rule
    FAIL  drc     m1.2 7817, m2.2 4488, m3.2 1774, m1.7 451, ct.2 137 and 10 smaller rules (14,842 markers)
    FAIL  lvs     shorts: 725 shorts
    FAIL  routing 33,941 router markers, 27,597 shorts

Figures of the run: 39,835 standard cells (57,744 placed instances with diodes, no
taps or fill), cell area 521,593 um2, utilization 50.8% in sign-off's count, 5.25 m of
signal wire and 471,341 vias, power 107.0 mW on the workload (41.9 mW of it the SRAM
estimates), IR drop 0.031% (0.56 mV). The bench figures stay at 14, 64 and 16.

The setup misses at ss and nowhere else follow the route: tt and ff pass in fast and
slow mode, while at ss 17,358 pins are over the 1 ns slew limit, on nets that the
unfinished route detoured or shorted. The output misses are the tree's insertion
delay, and the shift-mode misses the skew between the three trees that scan_ck
reaches. Every failing item is in signoff/pending with its figure.

Own checks
----------

Each of ``make signoff``'s own checks was run by its own target on build/flow/final.odb
and the route's SPEF (5_route.spef, one extraction corner from the flow's rules).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``make clock-tree``
     - core 4.952 / 4.948 ns and 1.276 ns, hb_ck 3.386 ns and 1.155 ns
     - FAIL in both modes
   * - ``make idle-power``
     - idle 3.424 mW, sustained read 66.704 mW, 5.1% (tt, macros left out)
     - PASS
   * - ``make mux-phase`` (RTL)
     - 6.000 ns at 6 offsets, both switches
     - PASS
   * - ``make utilization``
     - 49.90% against 60%, outline as fixed
     - PASS
   * - ``make scan-flush``
     - 8 chains, 4,004 shifts
     - PASS
   * - ``make fourstate``, RTL and final netlist
     - 3,899 samples each
     - PASS
   * - ``make mux-gating``
     - ss: setup 1.400 / 7.258 ns, hold 2.767 / 2.665 ns; ff: setup 4.123 / 9.863 ns, hold 0.986 / 0.945 ns (fast / slow NAND)
     - PASS

Two own checks were corrected on the way, each for a reason the final netlist showed.
The idle-power check counted the 17,909 antenna diodes, which the simulated netlist
leaves out, as pins without activity, and the four-state run judged scan_out, which
after scan insertion carries each chain's last flop.

Not done
--------

* Detailed routing did not converge; this pass stopped after two router iterations.
* No ECO round was run on the routed database.
* ``make signoff`` was not run as one command on this layout: its sign-off run and each
  own check were run one by one, on the same database, with the same commands.
* The shift mode's hold misses come from capture paths between the core, hb_ck and
  ring_ck trees, which all take scan_ck in shift mode, and the hold buffers added for
  them at the tree stage cost the fast mode's setup on the same paths (fast setup went
  from -1.22 to -3.31 ns before the last fast repair).
