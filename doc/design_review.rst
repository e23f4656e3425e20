Pollucite-HBB design review
===========================

The plan was reviewed by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below has a failing case that can be shown. The plan was then changed as stated, and each serious finding is covered by a bench run or a flow run named by its plusarg or script. The bench runs are ``+test=`` workload, idle, short_reads, stride_writes, reset_hb, reset_dfi, reset_ring, rate, slow_boot, coherence and random.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After an idle period every gated branch is closed, including the core side of the command FIFO. A host read moves the write pointer, but no core flop samples it, so the strobe is held for ever and writes never land.
     - serious
     - A synchronized copy of the host activity flag sits on the always-on core branch and opens the gated branches as a transaction starts, before its command reaches the core.
     - idle (a hit and a write as the first transactions after a long idle, the hit at 14 clocks)
   * - R2
     - One-word writes to separate lines arrive every 18 hb_ck clocks (180 ns), while a whole-line drain takes 16 core cycles (192 ns) plus row changes. The buffer fills and a write is lost. The single-port mask macro is also short of cycles for drain, clear and merge.
     - serious
     - A dirty bit for each 16-byte sector, in flops, and only dirty sectors are drained. A mask word is written whole on the first write to its sector, so there is no clearing pass. Buffer occupancy is then about 33% at the worst write rate.
     - stride_writes (stride-128 one-word writes at full rate, read back, no overflow)
   * - R3
     - With hb_ck at 10 ns and the core at 24 ns a hit needs 160 to 190 ns against 140. A hit across the swap loses the mux's dead time. With the DRAM parked, one-word writes to new lines fill the 32 lines in about 6 us, while tXS alone is 256 core cycles and the PHY's initialization time is unbounded.
     - serious
     - The host runs hb_ck at 50 MHz before a change to slow and returns to 100 MHz only after the block reports fast. A read that meets the swap is served as a miss. The drain before self-refresh covers only the lines dirty at the request. The specification bounds the PHY initialization at 4.5 us and the host at 32 new lines per change. A write beyond that is dropped and sets a sticky bit.
     - rate (changes both ways under mixed traffic, data checked, and one change that exceeds the allowance and sets the overflow bit)
   * - R4
     - The mux enable flops were reset through the core domain's synchronizer, whose clock is the mux output. With every enable cleared no edge passes, so the core reset is never released.
     - serious
     - The four enable flops get reset synchronizers on the falling edges of dfi_fast and dfi_slow and start on the ring's rate (fast while the ring is in reset). After a core reset the core requests a fresh configuration from the ring.
     - slow_boot (power-up in the slow rate, then dfi_rst_n alone with the configuration kept)
   * - R5
     - dfi_rst_n pulses in the middle of a 128-byte write. Both FIFOs come out empty, the front end goes on pushing the burst's tail, and the core attaches it to the next write. hb_rst_n during a pending miss lets the abandoned fill's data reach the next read.
     - serious
     - Link resets reset both sides of every FIFO, and each side ends its transaction and drops what it held. Command and read-return entries carry a transaction tag.
     - reset_hb, reset_dfi, reset_ring (each reset alone in mid-read and mid-write, and an access in the first cycle after it ends)
   * - R6
     - The host reads one word of a hit and raises chip select for one clock. The core keeps streaming the line, and at clock 14 of the next read the front end sends the old line's second word.
     - serious
     - Read-return entries carry the tag, the core stops the stream when the next command arrives, and the front end discards entries with an old tag.
     - short_reads (one word, then a few words, back to back with one clock of chip select high)
   * - R7
     - The hb_ck root gate follows hb_cs_n, so the front end never sees chip select high. After a read it keeps its output enables on into the next command, and after a short write the partial word is never pushed.
     - serious
     - The gate stays open for three hb_ck cycles after hb_cs_n rises.
     - short_reads (a read then a write with the shortest chip-select high time, output enables and data checked)
   * - R8
     - dfi_fast and dfi_slow were not defined in shift mode, so the four unscanned mux flops were unclocked and their inputs unconstrained.
     - serious
     - Both PHY clocks are defined in shift mode, where they reach only the mux flops, and scan_mode forces both PHY enables low.
     - sign-off run of the shift mode, no unconstrained endpoint
   * - R9
     - At ss the port buffer and trunk, the mux's AND and OR, a test mux and the root gate cost about 2.7 ns before the first branch buffer, and the branches add 1.2 to 1.8 ns. The DFI output budget shrinks to about 1.4 ns.
     - serious
     - One NAND-NAND stage with scan_ck as a third input replaces the mux and the test mux, on both trees. The mux and root gates sit at the sinks' centroid, and the FIFO core sides beside the tags. The DFI budget is derived at ss with the derate (2.47 ns).
     - tree script on the routed database, both functional modes (not run yet)
   * - R10
     - The macro read was given half a cycle on the strength of a typical-only view, while the kit's 100 C view of a similar OpenRAM macro gives 5.9 to 7.8 ns, more than the 6 ns half cycle.
     - serious
     - Every macro read takes two core cycles, with the macro clock held off in between and a skid register for a colliding fill word. The hit path is 118 ns, or 130 ns behind a fill word, against 140 ns. Macro read timing is marked as an estimate.
     - testbench assertion (no macro clock edge between a read and its capture) in every run, and prefetch_pipeline model
   * - R11
     - The locked cell count of 76,000 lets synthesis hold twice the estimate.
     - minor
     - None. The figure is a ceiling, because synthesis settings alone move the count by half. The 38,000 placed instances are held by the project's own count and the sizing parameter.
     - placed cell count of each flow run (39,678 on the first full-size run)
   * - R12
     - Port-1 tie pins face the core boundary.
     - minor
     - The die keeps about 10 um around the core, and both macro rows start 60 um in from the east edge.
     - floorplan check script
   * - R13
     - The Gray pointer delay eats the hit margin under a 10 ns bound.
     - minor
     - The SDCs bound both Gray pointers at 3 ns, and the hit budget uses that figure.
     - sign-off timing in fast and slow modes
   * - R14
     - The write FIFO was not sized. A drain holds the write-combining data port for up to 16 cycles.
     - minor
     - The write data FIFO has 16 entries, and the command FIFO 4. Both are margin for the rate-change allowance.
     - stride_writes, rate
   * - R15
     - The fast half period is exactly 6.0 ns, so the 6 ns phase target has no margin against duty-cycle distortion.
     - minor
     - The phase is measured in zero-delay simulation with 50% PHY clocks, and duty-cycle distortion is left to the pulse-width check of sign-off.
     - mux phase script

Second review
-------------

The plan with the fixes above was reviewed again, with the ordering models at hand.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - No rule kept the prefetch buffer consistent with newer data in the write-combining buffer. The prefetch of L+1 waits behind a refresh, the host writes two bytes in L+1, and the fill installs the old bytes.
     - serious
     - Fixed. An accepted write invalidates the resident line, cancels a fill that has not raised its request and marks a requested fill stale, and a fill waits until the line's dirty sectors have drained.
     - coherence, ordering model
   * - S2
     - Refresh could not reach the DRAM while the block was idle, because the scheduler branch was gated.
     - serious
     - Fixed. A maintenance request opens the scheduler branch by itself.
     - idle (refresh intervals and power-down checked during a long idle), ordering model
   * - S3
     - hb_rst_n during idle left the FIFO pointers out of step, because the core side was gated and could not see the reset.
     - serious
     - Fixed. Each link reset is asserted at once on its own pin's side and through a synchronizer on the always-on clock of the far side, and the core link reset clears the FIFO core sides and opens the core branches, so both sides of every FIFO empty while the branches are gated.
     - reset_hb: after 3 us idle with the DRAM in power-down, hb_rst_n pulses with chip select high, then one write and two reads are checked
   * - S4
     - The clock mux's glitch protection was never timed in any mode, because case analysis on the enables removes the clock-gating checks at the NANDs.
     - serious
     - Fixed. A timing view without case analysis on the mux enables (constraints/mux_gating.sdc) checks clock-gating setup and hold at both PHY-clock NANDs at ss and ff, and the enable flops are placed beside their NANDs.
     - make mux-gating, figures below, to be run again after the clock tree
   * - S5
     - The rate change could leave self-refresh before the PHY had retrained at the new frequency.
     - serious
     - Fixed by following the DFI 3.1 order: self-refresh exit only after dfi_init_complete rises at the new frequency.
     - rate (the bench's PHY model enforces the order)
   * - S6
     - The end of a transaction depended on hb_ck edges that a HyperBus host need not supply after chip select rises.
     - serious
     - Settled in the specification. The pad block keeps hb_ck running between transactions, and the minimum chip-select high time is one edge.
     - short_reads (shortest chip-select high time)

The S4 figures come from ``make mux-gating`` on the global-placement database, with the placement estimate for the wires. The enable flops sit 13.3 um (fast) and 27.7 um (slow) from their NANDs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - NAND
     - Setup, ss (ns)
     - Hold, ss (ns)
     - Setup, ff (ns)
     - Hold, ff (ns)
   * - dfi_fast (u_nand_fast)
     - 4.345
     - 1.152
     - 5.204
     - 0.368
   * - dfi_slow (u_nand_slow)
     - 9.980
     - 1.168
     - 10.840
     - 0.375

Later findings
--------------

The models, the bench and the first placed runs found these faults after the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Found by the ordering model. A read that was the host's last transaction never stopped. It streamed until the read-return FIFO was full and then held every core branch open, so the DRAM never entered power-down.
     - serious
     - A read also stops when the synchronized host activity flag falls.
     - idle (a two-word read, then power-down within 2 us), ordering model
   * - L2
     - Found by the pipeline model. A fill that ended when its last word arrived could leave that word in a skid register with no fill to write it.
     - serious
     - A fill ends only when its last word is in the macro.
     - prefetch_pipeline model, short_reads (a linear read that follows its fill through the skid registers)
   * - L3
     - Found by the short_reads run. A hit after a one-word read came in cycle 15, because the dispatcher waited three core cycles for the stopped stream to drain.
     - serious
     - A new read starts at once and replaces the stream (rd_start with rd_stop). The stream issues no macro read in that cycle, and its words in flight keep the old tag and are dropped by the front end.
     - short_reads (one-word reads, each followed by a hit at cycle 14), prefetch_pipeline model
   * - L4
     - Found by the mutant baseline. Yosys writes the write packer's variable part-select back with a negative base, which Verilator reads as out of range, so lanes 1 to 3 of every core word were lost in the runs on the synthesized RTL.
     - minor
     - The packer writes each lane through a case on the lane, which both tools read alike.
     - mutant baseline, every run that writes
   * - L5
     - Found by the first placed run at ss. WNS was −6.82 ns in fast mode and −4.99 ns in slow mode, on FIFO storage words that ran through the buffers' compares inside the crossing bound, and on compare-then-pick chains in the write-combining buffer.
     - serious
     - Registered heads on the command and write data FIFOs. A miss takes its victim one cycle after the lookup. The write-combining buffer registers its flush compare, picks lines and sectors two cycles ahead and writes an entry one cycle after acceptance. Latency and throughput are unchanged.
     - all twelve bench runs (hit 14, burst 64, fill 16), prefetch_pipeline model; run r02_place (setup slack +0.405 ns fast, +0.876 ns slow at ss)
   * - L6
     - Found by the pipeline model after L3 and L5. A read replaces a stream whose last macro read is in its hold cycle, a fill word for that bank goes to the skid register, and the new read's first word in that bank then waits for the skid and for the next fill word. The hit's first word is captured six edges after rd_start, which is 142 ns in fast mode at the worst alignment against 140 ns.
     - serious
     - The replacing read cancels the old stream's read in its hold cycle: the bank's clock is not held and the old-tag word is not pushed, so the fill word writes straight in.
     - prefetch_pipeline model with the bound of five edges (passes with the cancel, fails without it); bench run short_reads reaches the alignment over six clock phases and both banks, and ``make internal-checks`` counts it (3 alignments)
