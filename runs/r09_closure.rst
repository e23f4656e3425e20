r09_closure: clock drivers for the SRAM pins, gate cells on the always-on roots, no weak repeaters, split loads; stopped in the ECO
=====================================================================================================================================

RTL 4f32d0e (frozen). Flow of commit 90361c1, with the ECO routing of commits 155dd8d and
290a47f added during the run: ``make gds`` on 8 threads from the tree stage, on r08's
placement (build on this machine, unchanged since r08). The run did not reach the GDS in
this session: its first ECO round's routing did not converge, neither in three tries
of the first start nor in the kept-database tries of the second, among the DFI port
buffers at the east edge. No sign-off run was made on r09; the sign-off figures of the README and the
pending list stay r08's.

Changes and why
---------------

* SRAM clock pins (flow/cts.tcl). A prefetch bank gate clocks two macros 370 to 420 um
  to either side. In r08 it drove both pins itself: 0.32 pF at 1.41 ns of slew at ss,
  1.28 ns through the gate, and with the ECO's clock buffer in front of each pin the
  prefetch SRAM clock pins were the latest sinks of the core tree (4.56 ns). Such a gate
  now drives one clkbuf_16 beside it for each pin and is fed through one buffer instead
  of two, so that every SRAM pin sits below the same number of cells.
* Always-on roots (flow/cts.tcl). The always-on registers of each mux output hang below
  a copy of the root gate's cell (sdlclkp_4, enable tied high, test enable tied low)
  instead of a clkbuf_4, so that they see the same cells as a gated branch. In r08 they
  were the earliest sinks of both trees (core 2.70 ns, hb_ck 2.08 ns; hb_ck skew 0.531
  ns against 0.5 ns).
* No weak repeaters (flow/route.tcl, flow/eco.tcl). Repair on the global route and in
  the ECO uses no clkbuf_1, clkbuf_2 or buf_1. In r08 such cells, placed as wire
  repeaters on the global route and on the ECO's new nets (which have no parasitics in
  its view), carried 1.3 to 3.5 ns of slew once routed and 108 fF on the worst setup
  path; 19 of the 74 nets over the slew limit at ss were driven by them.
* Split loads (flow/eco.tcl). After repair_design, each driver whose net still breaks
  the slew or capacitance limit has its loads split at medians into groups of at most
  200 um; a group more than 150 um from the driver gets a buf_8 halfway. r08 left 18
  drivers with RSZ-0075, among them u_dfi.wrdata_q[1] (565 fF, the -1.614 ns output).
* Antennas (flow/eco_route.tcl). Each diode round repairs to 10% under the ratio, and
  the second round has up to four. r08 left 13 nets after three rounds at the ratio,
  most barely over it.
* SRAM clock pins are left out of the ECO's clock buffers for far sinks.

Tree experiments on r08's placement (tree stage, placement estimates, ss), which decided
what went in:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest, prefetch branch (ns)
     - Other figures (ns)
   * - r08's tree
     - 4.211
     - write buffer 3.747, FIFO 3.926; always-on mean 2.829
   * - Eight root buffers of two groups each (in place of four of four)
     - 4.426
     - FIFO 4.072 (the gate drives twice the load)
   * - Repeaters every 600 um between root and group buffers
     - 4.522
     - write buffer 4.165, FIFO 4.264 (each clkbuf_16 stage costs 0.3 to 0.4 ns at ss)
   * - Repeaters every 450 um
     - 4.760
     - worse again
   * - Gate cell as the always-on stand-in (kept)
     - 4.250
     - always-on mean core 2.959 (+0.13), hb_ck 2.349 (+0.11)
   * - Region for the prefetch tags (5,721 cells, 458 um wide at x = 1,450 um), placed anew
     - 3.796
     - always-on latest 4.227, write buffer 4.165, tree-stage setup -1.02 ns against -0.12 ns

The prefetch tag registers span the whole channel (x = 17 to 2,693 um, 5th to 95th
percentile 209 to 2,565 um), and so do the write buffer's data registers and the FIFOs'
core sides; from the mux at x = 1,700 um the far sinks are about 1.8 mm away. A region
for the tags moves the latest sink to other branches and costs setup. Faster stages
(repeaters) or more roots lose to the clkbuf_16's own delay at ss. The tree's misses
stay on the floorplan, as r08 found.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r08_closure
     - r09_closure
   * - Tree stage (placement estimates, ss)
     - always-on mean 2.829 ns; prefetch latest 4.211 ns
     - always-on mean 2.959 ns (hb_ck 2.349 ns); prefetch latest 4.250 ns; prefetch bank gates 3.06 to 3.10 ns at their output
   * - Global route before repair
     - 0 overflow, fast -1.32 ns (TNS -98.7), 979 slew / 54 capacitance misses
     - 0 overflow, fast -1.44 ns (TNS -102.6), 994 / 58
   * - Repair on the global route
     - 229 resized, 183 buffers (wires); 134 resized, 20 buffers (setup); 7 hold buffers; -0.39 ns, 26 / 4
     - 227 resized, 183 buffers; 151 resized, 21 buffers; 13 hold buffers; -0.40 ns (TNS -1.78), hold +0.01 ns, 24 / 4
   * - Antenna pass on the global route
     - 2,186 jumpers, 18,294 diodes
     - 2,141 jumpers, 18,405 diodes
   * - Detailed route
     - 0 violations in 9 iterations, 6.47 m
     - 0 violations, 6.46 m
   * - Extracted, fast mode (flow's view)
     - -1.80 ns (TNS -43.9), hold -0.15 ns, 3,458 / 64
     - -1.86 ns (TNS -48.4), hold -0.13 ns, 3,116 / 45
   * - ECO round 1, fast session
     - 9 clock buffers; 455 resized, 76 buffers (wires); 101 resized (setup); 15 delay cells
     - 4 clock buffers; 461 resized, 84 buffers (wires); 65 split buffers on 73 nets; 118 resized, 1 buffer (setup); 13 delay cells, 18 hold endpoints (u_dfi.fill_wdata, worst -0.056 ns) left with less than 0.8 ns of setup room
   * - ECO round 1, shift and slow sessions
     - 0 and 42 hold buffers
     - 0 and 47 hold buffers; 2,539 nets to route
   * - ECO round 1, route
     - three tries (two DRT-1231), 0 violations in 14 iterations
     - see below

.. image:: r09_route.png
   :width: 600

Cells of the detailed route's database before the ECO (``make picture
DB=build/flow/5_route.odb``); the placement is r08's.

What happened in the ECO's routing
----------------------------------

* First attempt (flow of 90361c1): the route held two met1 shorts from its 31st iteration
  on, and its iterations grew to 20 minutes each. It was stopped in its 57th iteration
  (1 h 24 min after it started).
* Commit 155dd8d: the router stops after 25 iterations; the nets of its markers are
  listed and the session is tried again with them routed anew. Try 1 ended with three
  met1 shorts among the DFI port buffers at the east edge (x = 2,760 to 2,783 um,
  y = 1,012 to 1,031 um; net10388 against VSS, net5927 against net17777,
  dfi_wrdata_p1[12] against net17684), 33 minutes. Try 2, which routed all 2,543 nets
  again, ended with one (net6003, net17910), 32 minutes. Try 3 stopped in the global
  router (segmentation fault in grt::GlobalRouter::updateDirtyRoutes), repeated in a
  scratch session and traced to net17910, a routed two-pin net between two port buffers
  that the session made again.
* Commit 290a47f: a try that ends with markers keeps its database, and the next try
  starts from it and routes only the marker nets; listed nets that still have their
  wires only lose them. In the scratch session the same list then reached detailed
  routing. ``make gds`` was started again with it at 05:59.

* Second start (flow of 290a47f, 05:59): the mode sessions gave the same result. Try 1
  ended after 25 iterations with the same three markers (39 minutes, beside a scratch
  routing session) and kept its database; try 2 started from it and routed only the five
  marker nets: 186 violations after its first iteration, 3 from its 6th to its 16th, 2
  from its 17th to its 25th (14 minutes), on net5927 against net17777 and _01093_
  against net17684. Try 3 started from the same kept database with six nets: 195
  violations after its first iteration, 2 from its 6th on; the run was stopped in its
  11th iteration (07:11), at the end of the session.

The markers stay among the DFI port buffers and output registers in the last 40 um
before the east core edge (input and output buffers buf_4, sdfrtp_4 registers at
x = 2,771 to 2,784 um). The last two sit on pins of u_dfi.wrmask_q[5] and
u_dfi.wrdata_q[35] (sdfrtp_4), between their data or scan-data nets and two scan-enable
nets (net17777 and net17684, buf_12 trees with 40 and 56 SCE pins along the column of
port registers), which the split's buffers (eco_split_38 and _39, on u_dfi.wrmask_q[0]'s
net) made crowd further. Routing the same nets again does not clear them; the next step
is to give the cells there room (placement padding on the port registers' column, or
moving the cells under each marker before the retry), and then to run the ECO to the
GDS and sign-off.

What failed or went unchecked
-----------------------------

* The run did not reach the GDS; no sign-off run, no own checks and no views on r09.
* read_spef in the ECO's fast session warns over a thousand times (STA-1651) that an
  antenna diode named in the detailed route's SPEF is not connected to the net that the
  SPEF gives it (for example ANTENNA_1440 on u_wcb.u_data.data_din_q[61]); the cause
  was not traced, and those diode pins may lack parasitics in the ECO's view.
* The resume path (kept database, marker nets only) served in the second start: try 2
  read the kept database, routed its five nets and kept its own. On r08's final database
  the same path stopped with DRT-1231 on u_wcb.u_tags.dirty[85] RESET_B, the pin that
  r08's ECO met too, which the retry handles.
* The gate-cell stand-in has not been through sign-off (gate-level simulation,
  equivalence, clocks).
* The tree experiments ran on r08's placement with placement estimates only.
