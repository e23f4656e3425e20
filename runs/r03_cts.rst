r03_cts: clock tree and global route on r02's placement (stopped)
=================================================================

RTL commit 4f32d0e, placement of run r02_place, ``flow/cts.tcl`` then
``flow/route.tcl``, 6 threads. The run was stopped during the repair after
global routing, so it has no detailed route, GDS or extraction.

.. image:: r03_cts.png
   :width: 600

The tree stage puts a clkbuf_16 at each clock port and places the NAND-NAND mux, the
four root gates and their first buffers at the centroid of the core sinks after the
build (the tree builder moves each tree's driver). The PHY-clock enable flops share
their NAND's net, 11 to 20 um from it. Clock gates are taken off their nets while
the trees are built and put back on the mux outputs, and each SRAM's gate hangs on
the register tree. The stage took 5.7 minutes. Global routing with layer
adjustments of 0.3, 0.15, 0.1 and 0.1 on met1 to met4 ended with zero overflow
and 5.57 m of wire in 15.5 minutes. An earlier attempt on r01's placement with
0.45 and 0.35 on met1 and met2 left 31,361 overflows after two passes, mostly
vertical in the tag region.

Tree figures (``scripts/clock_tree.tcl``, ss_100C_1v60, placement parasitics, no derate):

.. list-table::
   :header-rows: 1

   * - Mode
     - Core insertion (limit 3.5 ns)
     - Core skew (limit 0.6 ns)
     - hb_ck insertion (limit 3.0 ns)
     - hb_ck skew (limit 0.5 ns)
   * - fast
     - 3.849 (miss)
     - 0.511
     - 2.829
     - 0.381
   * - slow
     - 3.924 (miss)
     - 0.511
     - 2.829
     - 0.381

Timing after the tree, placement parasitics::

    MODE fast slow setup WNS -1.485 TNS -26.9 hold WNS 0.470 TNS 0.00
    MODE fast fast setup WNS 2.335 TNS 0.0 hold WNS -0.089 TNS -1.22
    dfi_frequency[0] (output)               6.14    7.62   -1.48 (VIOLATED)
    u_dfi.fill_wdata[46]$_DFF_PN0_/D       13.38   13.80   -0.41 (VIOLATED)

Slow mode met setup (+0.869 ns) and missed hold at ff by 0.168 ns; shift mode missed
hold by 3.48 ns at ss on the scan-enable pins.

Diagnosis. The core insertion is 0.35 to 0.42 ns over its limit: the port buffer and
the two NANDs take 1.08 ns, the root gate 0.36 ns, and two upper levels of the
prefetch buffer's branch about 0.75 ns each. The fast-mode setup misses are that
insertion delay spent inside the DFI output budget. In shift mode scan_en needs
about 3.3 ns more delay at ss, because ``flow/scan_free.sdc`` frees scan_en from
hold checks in the flow, so repair never sees it.

Next: a hand-built trunk for the deep prefetch and write-combining branches, or
shallower branches below the root gates; a shift-mode hold pass on scan_en and the
chain heads; then detailed routing, antenna repair and fill.
