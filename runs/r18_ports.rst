r18_ports: port timing stage on the layout of the repaired RTL
==============================================================

Run r17_release laid out the repaired RTL and missed two sign-off items: output setup at
dfi_frequency[0] in fast mode at ss (-0.124 ns), and the scan_ck port skew in shift mode
at ss (1.313 ns against 1.2 ns). Its core clock's shortest phase on the routed netlist
also fell to 5.916 ns at ss, from release 1.2's 5.964 ns. This run adds one stage after
the sizing stage, ``make ports`` (flow/eco_ports.tcl, commit 4a7ec80), and mends the
three causes there on the routed database.

``make gds`` at 4a7ec80 ran in the clone that built run r17_release, with its build folder.
The content of every input of the stages up to sizing was unchanged, so make ran only the
new stage, the final extraction and the GDS. Sign-off ran at bb5b6d7, which takes the
two rows out of signoff/pending.

Causes and fixes
----------------

Output setup. u_dram_ctl.frequency_slow (sedfxtp_4, 1.414 ns from clock to Q at ss)
reached the output buffer through a buf_12 and then a buf_16 whose only load was the
output buffer, 5 um away::

    4.105  ^ u_dram_ctl.frequency_slow$_DFFE_PP_/CLK (sedfxtp_4)
    5.519  v u_dram_ctl.frequency_slow$_DFFE_PP_/Q
    5.837  v rebuffer19838/X (buf_12)
    6.047  v _50741_/X (buf_16)
    6.263  v output16728/X (buf_6)
    6.264  data arrival, 6.140 required, slack -0.124

The fast session takes each buffer with a single load within 50 um, on an output path
under 0.15 ns of setup at ss, off the path, and fails unless the port gains at least
0.02 ns with hold at the port still met. It found one such path and one buffer::

    Output ports under 0.15 ns of setup at ss: 1
    Repeater _50741_ (buf_16) on dfi_frequency[0] removed: setup -0.105 to 0.122 ns, hold 1.562791 ns

Core clock phase. The dfi_fast port buffer (clkbuf_16) drove a trunk that ran 1.1 mm to
the mux and then another 0.85 mm west to the clock buffer of u_clocks.u_core_mux.boot_rate_slow,
with two antenna diodes at that end: 0.49 pF in all (placement estimate). The buffer's rise
took 0.656 ns and its fall 0.516 ns at ss (``report_dcalc`` on run
r17_release's final database), and the core clock's high phase lost that difference.
The fast session moves every load of each PHY clock trunk further than 200 um from the
mux's NAND input, diodes included, to a clkbuf_8 beside the NAND::

    Trunk dfi_fast_trunk19718 of dfi_fast: 1 loads and 2 diodes beyond 200 um of the mux moved to dfi_fast_mux_branch21131
    Trunk dfi_slow_trunk19719 of dfi_slow: no load beyond 200.0 um of the mux

On placement estimates the trunk went from 0.49 to 0.31 pF and the rise-fall difference
from the port to the mux output from 0.078 to 0.015 ns at ss. The core clock also arrives
earlier: the fast core insertion fell from 4.300 to 4.144 ns.

scan_ck port skew. In shift mode scan_ck reaches every tree through its mux, and the hb_ck
tree's port registers came about 1.3 ns ahead of the mean: the hb chain's first register,
u_rret_fifo.gen_wptr_sync[1].u_wptr_sync.meta, at 2.914 ns against 4.227 ns. The shift
session puts a delay cell between the hb mux's scan feed and its NAND, which no other
mode uses, and keeps the candidate that leaves the least spread about the mean of the
port registers (flow's parasitics, ss)::

    Shift port registers: 135, mean 4.584 ns, earliest 3.067 ns, spread 1.517 ns at ss
    hb_ck scan delay clkdlybuf4s15_2: mean 4.644 ns, earliest 3.450 ns, spread 1.193 ns at ss
    hb_ck scan delay clkdlybuf4s18_2: mean 4.639 ns, earliest 3.419 ns, spread 1.220 ns at ss
    hb_ck scan delay clkdlybuf4s25_2: mean 4.664 ns, earliest 3.583 ns, spread 1.081 ns at ss
    hb_ck scan delay clkdlybuf4s50_2: mean 4.731 ns, earliest 3.855 ns, spread 0.875 ns at ss

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Flow's view and notes
   * - Fast session
     - 09:01:39
     - fast ss -0.11 ns before; one buffer removed, one clock buffer added, 3 nets to route; hold +0.03 ns
   * - Shift session
     - 09:02:35
     - clkdlybuf4s50_2 added; shift hold +0.03 ns, 5 nets to route
   * - Slow session (flow/eco.tcl, hold only)
     - 09:03:39
     - no hold endpoint to mend
   * - Routing of the changed nets
     - 09:09:33
     - first try stopped on DRT-1231 (u_sched.burst_count[2] RESET_B, net14015, listed for the next try); the second routed with 0 violations and 0 antenna violations
   * - Final extraction, GDS
     - 09:13:41
     - fast ss +0.05 ns, hold +0.03 ns, no slew or capacitance violation

Sign-off
--------

``signoff run signoff/pollucite_hbb.toml --record -j 8`` at bb5b6d7 on the final
database: SIGNOFF PASS, 29 passed; not applicable frozen, rebuilt, levels, faults, and
record (written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Item
     - r18_ports
     - r17_release
   * - Output setup fast ss
     - +0.251 ns at dfi_frequency[0]
     - -0.124 ns (fail)
   * - scan_ck port skew, shift ss
     - 0.804 ns (u_ring.config_q[2] at 3.671 ns, mean 4.475 ns)
     - 1.313 ns (fail)
   * - Setup fast ss / tt / ff
     - +0.052 / +1.820 / +2.265 ns
     - +0.053 / +1.820 / +2.265 ns
   * - Setup slow ss, shift ss
     - +0.598, +5.379 ns
     - +0.598, +5.376 ns
   * - Hold ss / tt / ff
     - +0.358 / +0.055 / +0.026 ns (tt and ff: scan_in[6] to the hb chain's first register, shift mode)
     - +0.358 / +0.096 / +0.027 ns
   * - Port skew ss, core / hb_ck / ring_ck
     - 0.273 / 0.357 / 0.255 ns
     - 0.271 / 0.357 / 0.255 ns
   * - Clock-pin slew tt
     - 125.9 ps
     - 125.9 ps
   * - Cell area, wire, power
     - 588,822 um2, 6.32 m, 109.5 mW
     - 588,825 um2, 6.32 m, 109.4 mW
   * - IR drop VDD / VSS
     - 0.180% / 0.150%
     - 0.180% / 0.150%
   * - Coverage, mutants
     - 100% / 100%; 28 of 30 (1 set aside), 16 of 20 (1 proved equivalent)
     - the same

The later scan_ck into the hb_ck tree costs hold on the scan input of the hb chain's
first register: +0.026 ns at ff, the run's worst hold, met without a repair cell.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r18_ports
     - r17_release
   * - Core tree, fast / slow (``make clock-tree``)
     - FAIL: 4.144 / 4.135 ns, skew 1.125 ns
     - FAIL: 4.300 / 4.133 ns, skew 1.128 ns
   * - hb_ck tree
     - 2.545 ns, skew 0.495 ns, met
     - 2.545 ns, 0.496 ns
   * - Mux phase on the routed netlist (``make mux-phase-gates``), 6.0 ns row
     - FAIL: 5.983 ns high at ss, 5.976 ns low at ff
     - FAIL: 5.916 ns high at ss, 5.995 ns high at ff
   * - The same, switch and pulse-width rows
     - PASS, difference 0.000 ns, margin 4.528 ns at ss
     - PASS, 0.000 ns, 4.461 ns
   * - Mux phase, RTL
     - PASS, 6.000 ns
     - PASS
   * - Idle against sustained power
     - 3.777 against 67.578 mW, 5.6%, PASS
     - 3.761 against 67.561 mW, 5.6%
   * - Utilization
     - 51.16%, PASS
     - 51.16%
   * - Scan flush
     - PASS, eight chains, 7,461 scan flops
     - PASS
   * - Four-state, RTL and final netlist
     - PASS, 3,899 samples each
     - PASS
   * - Mux gating
     - PASS; fast NAND setup 3.276 ns at ss, 4.744 ns at ff, hold 1.807 and 0.636 ns
     - PASS; 3.296, 4.785, 1.855, 0.635 ns
   * - Link reset order
     - PASS; margins 4.020 and 3.237 ns at ss, 1.136 ns at ff
     - PASS; 4.017, 3.237, 1.136 ns
   * - Hand-off views
     - 19 views, 199 s
     - 19 views, 170 s

The mux phase at ss is back above release 1.2's 5.964 ns. At ff the short phase is now
the low one, 5.976 ns (r17_release's shortest phase at ff was 5.995 ns high); the 6.0 ns
row stays open on its row in signoff/pending, as does the core tree.

What was not done
-----------------

* ``make signoff`` did not start from a clean checkout. It ran at 340e3e4 in the build
  folder that holds this run's stages, so it rebuilt nothing and ran the whole sign-off
  (SIGNOFF PASS, 30 passed, the record compared with runs/signoff.csv and passed) and
  every own check, with the results in the table above, in 79 minutes; it exits with a
  failure on the two open own checks. The figures above come from the separate sign-off
  run at bb5b6d7 and from the own checks run one by one on copies of the final database,
  which read the same.
* The stage's choices rest on the flow's parasitics, with changed nets read as wires of
  no length until the route; sign-off's extraction gives different absolute arrivals
  (the hb chain's first register at 2.914 ns in sign-off against 3.067 ns in the stage).
* The six mutants that survive the sign-off draws (u_dfi.rdvalid_p0_q in datapath_busy
  and boot_fast_count[0] in the whole-design draw; dispatch_busy, precharge_wait,
  reported_rate_slow and tail_count in the control draw) are not yet argued or killed in
  the testbench.
