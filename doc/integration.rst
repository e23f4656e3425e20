Pollucite-HBB integration notes
===============================

``pollucite_hbb`` is a flat hard block of 2,809.10 by 1,769.84 um in sky130hd, with seven
SRAM macros inside. Its west edge faces the HyperBus pad block, its east edge is abutted
to the DDR PHY, and the register ring and the scan pins leave on the south edge. Every signal pin is on met2 or met3 at the die edge, and the supplies are the
met5 straps of the block's own grid.

The insertion delays in these notes come from ``make views`` on the final database of run
r18_ports, and the figures marked r04_signoff from the same target on run r04_signoff.
The layout passes sign-off (SIGNOFF PASS, see the README and runs/r18_ports.rst); the
core tree's insertion and skew and the mux phase on the routed netlist miss the
specification's targets (rows in signoff/pending), while every port budget, which counts
the insertion inside the block, is met. The ring_ck tree carries a delay buffer at its
root since r06_closure, and since r08_closure its leaves split where a register lies far
from its buffer.

Views
-----

``make views`` builds every view from the final database into build/views, in a fresh
OpenROAD session for each step, and fails if a session fails or a view is missing.
``make views DB=X.odb GDS=X.gds`` builds them from another layout. The parasitics are
extracted from the database itself, so the target takes no SPEF. None of the views is
committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - pollucite_hbb.gds
     - the final GDS, copied
   * - pollucite_hbb.lef
     - abstract from ``write_abstract_lef``: all 264 signal pins, VDD and VSS as their met5 straps, and obstructions merged from the drawn shapes on every layer from the wells to met5 (the met5 one spans the strap area)
   * - pollucite_hbb.v
     - netlist without supply pins, for simulation and timing. Fill, tap and decap cells are left out, and the antenna diodes stay in because the SPEF loads their pins.
   * - pollucite_hbb_power.v
     - netlist of every instance with its supply pins, for LVS
   * - pollucite_hbb_rcmax.spef, _rcnom.spef, _rcmin.spef
     - parasitics extracted with the kit's OpenRCX rules (max, nom and min), with the kit's typical via resistances, as sign-off extracts for its ss, tt and ff corners
   * - pollucite_hbb_fast.sdc, _slow.sdc, _shift.sdc
     - each mode's SDC as sign-off reads it, written back by ``write_sdc`` with every clock propagated
   * - pollucite_hbb_MODE_CORNER.lib
     - Liberty timing model from ``write_timing_model`` for each mode (fast, slow, shift) and corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), nine in all

Each timing model is written in a session of its own that loads only its corner's cell
Liberty, the SRAM views and the SPEF of that corner. With several corners loaded, a fast
model would take its clock-to-output from the slow corner and hide hold. The mode's SDC is
read with its derates and propagated clocks, but without its driving cells, because
``write_timing_model`` would add the clock port's driving cell to every arc. The
generated clock core is also removed before the model is written. The model tool gives no
arc to a port whose registers are on a clock generated inside the block, so without this
every DFI port would have none. dfi_fast (or dfi_slow) then reaches the core registers
through the mux, as it does in silicon. The crossing bounds between core and the other
clocks go with it, but they cover only internal paths, which a model does not hold.

The written SDCs refer to the SRAM cells by the library names of the kit's typical views.
The models have arcs on every signal port but the ones in the table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Ports without an arc
   * - fast, slow
     - The phase-1 command outputs (dfi_address_p1, dfi_bank_p1, dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1, dfi_cs_n_p1), dfi_frequency[4:1] and hb_rwds_out[0] are constant. The datapath does not read dfi_rddata_valid_p1. scan_ck, scan_en and scan_mode have no timed path in these modes.
   * - shift
     - The same constant outputs, and every input but scan_in, scan_ck and the PHY clocks, because the scan flops take only their scan inputs with scan_en high and the resets are held inactive.

Pin map
-------

The pins of each group keep to one edge. Positions are pin centres along the edge, from
its south or west end, read from the final database of run r14_release (the same as in
run r04_signoff, since the floorplan's pin placement has not changed). Every pin is 0.30 um wide on met3 and 0.14 um
wide on met2, and the LEF abstract gives each shape.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 28 28

   * - Group
     - Edge
     - Layer
     - Ports
     - Inputs (um)
     - Outputs (um)
   * - hb
     - west
     - met3
     - 41
     - 21, from 878.90 to 933.30
     - 20, from 902.02 to 931.94
   * - dfi
     - east
     - met3
     - 198
     - 70, from 532.10 to 1,066.58
     - 128, from 806.82 to 1,070.66
   * - ring
     - south
     - met2
     - 6
     - 5, from 276.23 to 280.83
     - 1, at 279.91
   * - scan
     - south
     - met2
     - 19
     - 11, from 309.35 to 532.91
     - 8, from 524.63 to 531.07

Supply pins and grid
--------------------

The grid has met1 rails and straps on met4 and met5. Its met5 straps are the block's
supply pins, and over the macros they join the macros' met4 supply pins. The drop figure
below assumes that the parent feeds every strap on met5.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Pin
     - Straps
     - Geometry (run r14_release, as in r04_signoff)
   * - VDD
     - 64 on met5
     - horizontal, 1.6 um wide at a 27.20 um pitch, from y = 45.44 to 1,759.04 um, each from x = 10.12 to 2,799.10 um
   * - VSS
     - 64 on met5
     - the same, from y = 31.84 to 1,745.44 um, so VSS and VDD alternate every 13.60 um

The block's own static drop, fed at these pins, was 0.180% on VDD and 0.150% on
VSS in run r18_ports (sign-off's ir check, with the SRAM power estimates
below; 0.031% in run r04_signoff with the denser met4 straps of that grid). The parent's
drop adds to it.

Clocks
------

Every clock enters at a port. The core clock is generated at the output of the block's
NAND-NAND mux (u_clocks.u_core_mux.u_nand_out.u_nand/Y) from dfi_fast in fast mode and
from dfi_slow in slow mode, and scan_ck reaches every tree through the muxes in shift
mode. The PHY clocks also clock the mux's own enable and boot-rate flops and their reset
synchronizers on their falling edges, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Port
     - Position (um)
     - Clocks
   * - hb_ck
     - west, met3, 933.30
     - the front end and the hb_ck sides of the FIFOs (fast, slow)
   * - dfi_fast
     - east, met3, 978.18
     - the core tree in fast mode, and the mux's fast enable flops
   * - dfi_slow
     - east, met3, 1,066.58
     - the core tree in slow mode, and the mux's slow enable flops
   * - ring_ck
     - south, met2, 276.23
     - the ring segment (fast, slow)
   * - scan_ck
     - south, met2, 523.71
     - every scanned flop (shift)

The insertion delays below are run r18_ports figures. They run from the rising edge at
the port to the register clock pins, earliest and latest, in ns, with the SDC's driving
cell at the port, the corner's extracted parasitics (sign-off's extraction rules) and no
derate.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 16 16

   * - Mode
     - Clock
     - Entry
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - fast
     - core
     - dfi_fast
     - 2.987 to 4.144
     - 1.627 to 2.274
     - 1.053 to 1.459
   * - slow
     - core
     - dfi_slow
     - 2.977 to 4.135
     - 1.623 to 2.271
     - 1.051 to 1.457
   * - fast, slow
     - hb_ck
     - hb_ck
     - 2.042 to 2.545
     - 1.106 to 1.392
     - 0.733 to 0.919
   * - fast, slow
     - ring_ck
     - ring_ck
     - 3.099 to 3.509
     - 1.685 to 1.917
     - 1.098 to 1.244
   * - shift
     - scan_ck
     - scan_ck
     - 3.552 to 5.310
     - 1.921 to 2.887
     - 1.253 to 1.846

The latest core sinks are prefetch tag registers far from the mux (u_pb.u_tags.line_tag[2][43]),
and the earliest u_dram_ctl.refresh_timer[8]. Each PHY clock's trunk ends at the mux,
and the mux's own flops sit behind clock buffers there: from dfi_fast 1.269 to 2.011 ns
at ss, the latest being the boot-rate flop 850 um west of the mux. In shift mode a delay
cell between scan_ck and the hb_ck mux brings the hb_ck tree's port registers closer to
the other trees'.

Port budgets
------------

The pad block and the PHY clock their own registers at our clock ports, so each budget
counts from the clock edge at the port and the insertion delay above is spent inside it.
The block's share of each budget is derived in the Pollucite-HBB specification, section
Port budgets. No input has a minimum delay, so every input is held from the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Ports
     - Clock
     - Fast mode
     - Slow mode
     - Shift mode
   * - hb_cs_n, hb_dq_*, hb_rwds_*
     - hb_ck
     - valid 4.0 ns after, due 4.5 ns before
     - valid 8.0 ns after, due 9.0 ns before
     - 22 ns each way on scan_ck
   * - dfi_* but the clocks and dfi_rst_n
     - dfi_fast, dfi_slow
     - valid 6.0 ns after, due 5.5 ns before
     - valid 12.0 ns after, due 11.0 ns before
     - 22 ns each way on scan_ck
   * - ring_in, ring_shift, ring_update, ring_out
     - ring_ck
     - 22 ns each way
     - 22 ns each way
     - 22 ns each way on scan_ck
   * - scan_ck
     - ring_ck
     - 22 ns
     - 22 ns
     - shift clock, 40 ns
   * - scan_mode, scan_en
     - none
     - held low
     - held low
     - held high
   * - scan_in, scan_out
     - none
     - 10 ns, asynchronous
     - 10 ns, asynchronous
     - 22 ns each way on scan_ck
   * - hb_rst_n, dfi_rst_n, ring_rst_n
     - none
     - 10 ns, no hold check
     - 10 ns, no hold check
     - held high

Every input is driven by a sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF in
the SDCs, slews are held to 1.0 ns, and the derates are 5% early and late, 10% on the
SRAMs.

Resets and rate changes
-----------------------

The rules at the ports are given in the Pollucite-HBB interface, sections HyperBus
transactions, Rate change under traffic and Resets. In short:

* Each reset is active low and must stay low for at least 200 ns. It resets its own
  domain at once, and hb_rst_n and dfi_rst_n reach the far side of the link through
  synchronizers. The block releases every reset through synchronizers. After hb_rst_n or
  dfi_rst_n rises, the host keeps hb_cs_n high for two hb_ck edges, and a transaction may
  start at the third.
* hb_ck must keep running between transactions and during resets.
* The PHY clocks must run when dfi_rst_n is released, because the mux's reset
  synchronizers and its boot-rate flops are clocked by their falling edges. The mux then
  starts on a copy of the ring's rate bit taken as it boots, and the scheduler waits for
  dfi_init_complete.
* A rate change is requested through the ring. Before asking for slow the host must run
  hb_ck at 50 MHz, and it returns to 100 MHz only as the interface's section Rate change
  under traffic gives (CR1 read at least 1 us after the last ring update). The PHY
  follows the DFI 3.1 frequency change on dfi_init_start, dfi_frequency (0 fast, 1 slow)
  and dfi_init_complete, and must complete its initialization within 4.5 us.
* During one rate change the host may write to at most 32 lines that are not dirty in
  the write-combining buffer when written.
* scan_mode is static, and during shift the tester holds scan_en and the three resets
  high.

SRAM timing and power
---------------------

The kit has only a typical view of the SRAMs (TT, 1.8 V, 25 C). Every corner of the views
reads it unchanged, as the tree script and sign-off do, and the SDCs give the SRAMs 10%
derates against 5% for the cells. The views read the kit's own file, as sign-off does,
and not the flow's copy without the 0.04 ns slew limit on the address and mask pins. Every
timing figure that passes through a macro is therefore an estimate, and every macro read
is given two core cycles for this reason (Pollucite-HBB specification, section Units and
pipeline).

The macro views carry no power either. The power and IR drop figures take 6 mW for each
512x32 macro and 4 mW for the 256x32 macro, which are estimates. In run r18_ports
the sign-off run gives 109.5 mW on the workload (fast mode, tt) with these estimates in
it (in run r04_signoff they made 41.9 mW of 107.0 mW; their share was not read again for
this run), and the project's idle check
gives 3.777 mW idle against 67.578 mW of sustained read (5.6%) for the standard cells
alone, at tt.

What is not timed
-----------------

Capture mode, in which scan_en switches and the flops capture between the core, hb_ck
and ring_ck trees while scan_ck clocks all of them, is timed by none of the three modes.
Shift mode holds scan_en high and the functional modes hold it low (Pollucite-HBB
specification, section Test). The mux's own glitch-free switching is checked by
simulation and by the mux gating check, not by the modes, and the models hold no path
inside the block.
