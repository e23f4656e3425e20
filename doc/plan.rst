Pollucite-HBB specification
===========================

Pollucite-HBB is the HyperBus-to-DDR translating buffer of an automotive memory expander. A HyperBus host sees a pseudo-static memory with a fixed initial latency of 14 HyperBus clocks. Behind the HyperBus front end, reads are served from a prefetch buffer of 64 lines of 128 bytes and writes are gathered in a write-combining buffer of 32 lines. An eight-bank scheduler fills whole lines from a x16 DDR3 SDRAM and drains dirty 16-byte sectors back to it through a DFI 3.1 interface at 1:2. The block is implemented flat as one level, ``pollucite_hbb``, in sky130hd with seven sky130 SRAM macros.

The host side follows the HyperBus transaction described in "HyperRAM: Using a HyperBus Memory Interface Chip", section "HyperRAM Memory": three command-address words, a latency count, then data words with RWDS acting as a byte mask on writes and as a strobe on reads. A pad block outside our boundary turns the double-data-rate bus into 16-bit single-rate words on hb_ck, so the block sees one host word per clock. What the host sees at the ports is specified in the interface document.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Unit
     - Clock
     - Instance
     - Contents
   * - HyperBus front end
     - hb_ck
     - ``u_fe``
     - command-address decode, latency counter, ID0, ID1, CR0 and CR1, read strobe, write word packing with RWDS masks
   * - Crossing FIFOs
     - hb_ck and core
     - ``u_cmd_fifo``, ``u_wdat_fifo``, ``u_rret_fifo``
     - Gray-pointer FIFOs in flops: commands (4 entries), write data (16), read return (8)
   * - Dispatcher
     - core
     - ``u_dispatch``
     - pops commands in order, starts and stops reads, passes write entries and invalidations
   * - Prefetch buffer
     - core
     - ``u_pb``
     - 64 fully associative lines, tags and sector valid bits in flops, data in P0 to P3, fill engine with next-line prefetch
   * - Write-combining buffer
     - core
     - ``u_wcb``
     - 32 lines, tags and sector dirty bits in flops, data in W0 and W1, byte masks in M
   * - Scheduler and DFI datapath
     - core
     - ``u_sched``, ``u_dfi``
     - in-order request queue of 4, open-page policy over eight banks, refresh, power-down and self-refresh, DFI phases
   * - DRAM control
     - core, always on
     - ``u_dram_ctl``
     - refresh timer, power-down entry, rate-change sequencer, DFI initialization handshake, mux select
   * - Configuration
     - ring_ck and core
     - ``u_ring``, ``u_cfg``
     - eight-bit ring segment, configuration shadow in the core
   * - Clocks and resets
     - all
     - ``u_clocks``
     - clock muxes, root gates, reset synchronizers

A 128-byte line is 16 core words of 64 bits. A line fill is eight back-to-back BL8 reads, so its data arrives in 16 core cycles, critical sector first. A read hit streams one core word per cycle into the read-return FIFO, and the front end sends it to the host as four 16-bit words, so a 128-byte burst takes 64 HyperBus clocks once it starts. The core can produce words more than three times as fast as the host takes them, so the read-return FIFO is normally full and the stream waits for room.

Every macro read takes two core cycles. The macros' only timing views are typical, and a similar OpenRAM macro reads in 6 to 8 ns at 100 C, which is more than the half cycle left after the falling-edge output at 12 ns. A read is clocked in at one edge, the macro's own clock gate is held off at the next edge so that dout holds, and the data is captured at the one after. The read timing of the macros is an estimate for this reason. A testbench assertion checks that no macro clock edge falls between a read and its capture.

The prefetch macros form two 64-bit banks interleaved by core word, so a fill can write one bank while a hit reads the other. A fill word that needs a bank in the hold cycle of a read waits one cycle in that bank's skid register. The skid register writes first, then the arriving fill word, then the read stream.

Front end
~~~~~~~~~

The front end counts edges from the start of a transaction and decodes the command-address word at edge 0. A memory transaction takes its tag at edge 0 and pushes its command at edge 1. A transaction that ends at edge 0 or earlier takes no tag and pushes no command. If the command FIFO is full at edge 1, the transaction is dropped (a read holds the strobe, a write is discarded) and the sticky overflow bit is set, except while the link is in reset.

Write words are packed into core words by lane, with host word lane l in data[16l+15:16l]. The packer writes each lane through a case on the lane, not a variable part-select, because Yosys writes such a select back with a negative base that Verilator reads as out of range, which lost lanes 1 to 3 in the runs that simulate the synthesized RTL. An entry is pushed at the edge after the packer samples a word of another core word, and the last entry one edge after the edge that samples chip select high. A write with no data words pushes one entry with no byte enabled.

The last entry of a write is never dropped. While the write data FIFO is full it waits, and it keeps the front-end clock and the host activity flag on. A memory write that starts during that wait is refused and sets the overflow bit, while reads go ahead.

Crossing FIFOs
~~~~~~~~~~~~~~

The command and write data FIFOs give the dispatcher a registered head. At every core edge the head register loads the entry that will be at the head after that edge's pop, so the dispatcher and the buffers' compares start from a flop rather than from the storage words. A word is written no later than the reader edge whose first synchronizer stage takes its pointer, and it becomes visible one edge later, when the head register already holds it, so the registered head costs no cycle. This holds because the pointer synchronizers of both FIFOs run on the reader's own clock. The read-return FIFO gives its head straight from storage.

Dispatcher and read stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher pops commands in host order. A read at the command head starts the prefetch buffer in the cycle it becomes visible and is popped at once. If a read is still streaming or has words in flight, the new read replaces it in the same cycle: rd_start and rd_stop are high together, the old stream issues no macro read in that cycle, and its words in flight are pushed with the old tag and dropped by the front end. A write at the head waits until rd_busy falls, then passes its data entries to the write-combining buffer up to the last one. Entries with no byte enabled are popped without being passed on, and a last entry with no byte enabled still pops the command.

A read also stops when the synchronized host activity flag falls and while the dispatcher is in reset. Without the idle condition a read that was the host's last transaction would keep streaming until the read-return FIFO is full and then hold every core branch open.

A read macro access is issued only if the read-return FIFO's write-side count, the reads in flight and the new read together come to at most 8 entries. rd_busy is 1 while a stream is active or a read is in flight.

Prefetch lookup and fill
~~~~~~~~~~~~~~~~~~~~~~~~

One compare port serves the read start, a linear read that leaves word 15 for the next line, and the next-line prefetch, in that order of priority. A hit is registered at the end of the lookup cycle. A miss only registers its line and victim, and the victim takes the new tag one cycle later. We split the miss this way to keep the tag write and the victim choice out of the 64-entry compare cycle, which sets the hit path. In the cycle between, the following can meet the pending miss:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - In the cycle after a miss
     - Outcome
   * - A lookup of the missed line
     - Hits the victim, so the line is never allocated twice.
   * - A lookup of the victim's old line
     - Misses, because the victim's old tag is masked from the compare.
   * - The stream reading the victim
     - Cannot read, because the victim's old valid bits are masked.
   * - Another victim choice
     - Skips the victim.
   * - An invalidation of the missed line
     - Frees the victim and drops the fill, as for a line whose fill has not been requested.

An invalidation from a write is registered and applied one edge after the write-combining buffer accepts the entry. A lookup of that line in the cycle between is a miss. The invalidation frees a resident line, cancels a fill that is still flushing, and marks a fill that has raised its request stale. A stale line sets no valid bit and stays reserved until its fill ends.

The fill engine has one queued demand fill and one prefetch slot, demand first. A new demand miss replaces a queued demand that has not started and frees its line. A prefetch of line+1 is queued when a non-stale demand fill of a linear read ends with prefetch_enable set, and prefetches never chain. The victim is the first of four lines from a round-robin pointer that is not the active fill, the queued demand, the streamed line or a pending miss.

A fill first holds flush_req and flush_line steady until flush_done, then holds fill_req_valid until the scheduler takes it. Fill words are registered on arrival and written in the next cycle. A sector becomes valid when its second word is clocked into the macro, and a fill ends after fill_wlast once the input and skid registers are empty.

Write-combining buffer
~~~~~~~~~~~~~~~~~~~~~~

An entry is looked up against all 32 tags when it is accepted and written into the macros one cycle later, into its own line or a free line picked a cycle ahead. The entry register takes one entry even when no line is free, and wr_ready then stays low until that entry has been written. wr_ready does not depend on wr_valid, and an entry with no byte enabled is accepted and dropped.

Dirty sectors are picked two cycles ahead, the line first and then its lowest dirty sector, each from a registered pick tree. The drain goes round robin over lines and stays on a line until it is clean, reading the even word first. The order of priority is drains for a flush, drains of the drain-all snapshot, writes, then background drains. A background drain leaves the most recently written sector alone until 7 cycles pass with no write, because the host usually writes the rest of it shortly.

The flush compare is registered, so flush_done comes one cycle after flush_req at the earliest. An entry for the flush line that waits in the entry register, and a drain with reads in flight, hold flush_done off. The drain-all snapshot includes lines whose sector is in the drain register, and its done flag is a flop.

The restructure kept the throughput. An entry takes 1 cycle, or 4 when its mask must be read and merged. A drained sector holds the macros for 4 cycles, and drains follow each other every 6 cycles. A 128-byte burst gives 16 entries over 53 core cycles and 8 drains.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - Clock
     - Source
     - Fast mode
     - Slow mode
     - Shift mode
   * - hb_ck
     - host, through the pad block
     - 10 ns
     - 20 ns
     - not defined
   * - dfi_fast
     - PHY PLL
     - 12 ns
     - 12 ns
     - 12 ns, reaches only the mux's own flops
   * - dfi_slow
     - PHY PLL
     - 24 ns
     - 24 ns
     - 24 ns, reaches only the mux's own flops
   * - core
     - generated at the mux output
     - 12 ns from dfi_fast
     - 24 ns from dfi_slow
     - not defined
   * - ring_ck
     - register ring
     - 50 ns
     - 50 ns
     - not defined
   * - scan_ck
     - test pin
     - not defined
     - not defined
     - 40 ns

hb_ck, core and ring_ck are asynchronous to each other and meet only in the crossing FIFOs and the synchronizers. dfi_fast and dfi_slow are exclusive behind the mux. Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Each mode has its own SDC.

Core clock
~~~~~~~~~~

The core clock comes from one NAND-NAND stage, built from hand-instantiated kit cells behind the wrappers ``phb_clock_nand2`` and ``phb_clock_nand3``. Each PHY clock is gated by its own enable in a NAND2, scan_ck by scan_mode in a third NAND2, and a NAND3 combines the three. There is no separate test mux, because every cell in this chain costs about 0.5 to 0.7 ns of insertion delay at ss.

Each PHY enable is a two-flop synchronizer on the falling edge of its own clock. The fast enable is set only while the slow one is clear, and the reverse, so the mux output stops in the low state before the new input is let through. scan_mode forces both PHY enables low. The mux's flops have their own reset synchronizers on the falling edges of dfi_fast and dfi_slow, released from dfi_rst_n, so the mux starts without the core clock.

The mux boots on a copy of the ring's rate bit (fast while the ring itself is in reset). The copy is synchronized by two flops on the falling edge of dfi_fast (ring_fast_meta, ring_fast_sync) and frozen three falling edges after the mux's reset is released (boot_fast_count, boot_fast_done, boot_rate_slow). The slow side waits for the freeze through a two-flop synchronizer on dfi_slow (boot_slow_meta, boot_slow_done). Neither enable can set before the freeze, so the mux starts on one input whatever the ring does meanwhile. During the core reset the select is this boot copy, and the sequencer's rate register, dfi_frequency and the reported rate load the same copy, so the select does not move when the reset ends. After that the rate register drives the select, and a ring rate that differs from the boot copy is taken by the normal rate-change sequence. The enable flops, the boot-rate flops and the reset synchronizer flops are not scanned.

Root gates and wake rules
~~~~~~~~~~~~~~~~~~~~~~~~~

Integrated clock gates (sdlclkp, test enable on scan_en) sit directly below the mux, one for each gated branch. The always-on branch clocks the DRAM control, the configuration shadow, the mux control and the synchronizer of the host activity flag.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Branch
     - Gate
     - Enable
   * - FIFO core sides, dispatcher
     - ``u_fifo_gate``
     - core_work
   * - Prefetch buffer
     - ``u_pb_gate``
     - core_work
   * - Write-combining buffer
     - ``u_wcb_gate``
     - core_work
   * - Scheduler, DFI datapath
     - ``u_sched_gate``
     - core_work or sched_busy or maint_req
   * - HyperBus front end
     - ``u_hb_gate``
     - hb_cs_n low, or the three-clock tail after it rises, or a pending write entry, or a link reset

core_work is the OR of the synchronized host activity flag, dispatch_busy, pb_busy, wcb_busy and the core link reset. Every busy flag is a flop in its own unit and stays high for at least one cycle after the unit's last output change, so every output that a closed branch holds is at its quiet value.

The host activity flag is an hb_ck flop on the free-running branch. It is set while hb_cs_n is sampled low, for 8 hb_ck cycles after it rises, and while the last entry of a write waits for room in the write data FIFO. Its synchronized copy opens the core branches before the command reaches the core, so the first transaction after a long idle sees no extra delay. The front end's own gate stays open for three hb_ck cycles after hb_cs_n rises, so that the front end can drop its output enables, push a partial write word with its end mark and discard leftover read data.

The scheduler branch must run while the rest of the core sleeps. A refresh request, a power-down exit or a self-refresh step from the always-on DRAM control raises maint_req, which opens that branch by itself, so refreshes keep their interval while the host is idle. A rate change written into the ring is seen by the always-on configuration shadow, and the sequencer's maintenance requests open the scheduler branch in the same way, so a rate change can complete with the host idle.


Rate change
~~~~~~~~~~~

A rate change is requested through the ring (configuration bit rate_slow). The sequencer works through these steps, and the host may go on issuing transactions throughout:

1. Drain every line that is dirty when the request arrives, and wait for the scheduler to go idle.
2. Hold new scheduler requests, send a REF that is owed or due, and enter self-refresh (precharge all, REF with CKE low).
3. Raise dfi_init_start with the new dfi_frequency and wait for dfi_init_complete to fall.
4. Swap the mux and wait for its status to show the new input, then 16 core cycles.
5. Lower dfi_init_start and wait for dfi_init_complete to rise.
6. Leave self-refresh (tXS of 256 core cycles at the new rate), release the hold and report the new rate.

This is the order of DFI 3.1: the frequency changes only while the DRAM is in self-refresh, and self-refresh ends only after the PHY has completed its initialization at the new frequency.

Before a change to slow, the host must already run hb_ck at 50 MHz, and it returns to 100 MHz only under the rule of the interface document (section "Rate change under traffic"), because a hit cannot make 14 clocks with hb_ck at 10 ns and the core at 24 ns. Reads that miss wait for the change to complete, with the strobe held. Writes go on into the write-combining buffer while it has a free line.

The write allowance follows from the time during which nothing drains, which is from step 2 to the end of step 6. The DRAM needs one REF after each self-refresh exit before it enters self-refresh again, and the interface document (section "DRAM timing") gives when the owed REF goes out. When a change follows the last exit within tREFI, the REF normally goes out in the drain step. In the worst case a power-down exit takes the request while the drain step ends at once, and the REF goes out in the hold step at the old rate, as does a periodic REF that falls due there. One REF settles both, so the hold step carries at most one. It adds tRFC (10 cycles) and three cycles of request and acknowledge, 13 cycles in all, to the self-refresh entry. At the slow rate the window is then about 6.95 us plus the PHY's own initialization time:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step (change to slow, the longer direction)
     - Core cycles
     - Time
   * - Self-refresh entry at the old rate (precharge, REF and tRFC, REF with CKE low, tCKE)
     - about 21 at 12 ns
     - 0.25 us
   * - Mux swap, both enable synchronizers and the status synchronizer
     - about 5 at 24 ns
     - 0.12 us
   * - Settle after the swap
     - 16 at 24 ns
     - 0.38 us
   * - Self-refresh exit, tXS and the first command
     - 258 at 24 ns
     - 6.19 us
   * - Fixed part
     -
     - 6.95 us
   * - PHY initialization, dfi_init_start high to dfi_init_complete high
     - set by the PHY
     - 4.50 us at most
   * - Window without drains
     -
     - 11.45 us

The fastest way for the host to use up buffer lines is a one-word write to a new line. Such a transaction occupies 18 hb_ck clocks from its first command-address edge to the first edge of the next one (edges −2 to 14, the edge that samples chip select high, then the next start), which is 360 ns at 50 MHz. In 11.45 us the host can complete 31 such writes (11.16 us) and start a 32nd, which would end at 11.52 us, so the 32 lines of the write-combining buffer cover the window. The block therefore supports a PHY initialization of at most 4.5 us, and during one rate change the host may write to at most 32 lines that are not dirty in the buffer when written. The command FIFO (four entries) and the write data FIFO (16 entries) are kept as margin, for example for lines written during the drain step that have not drained yet. A transaction refused for a full FIFO is dropped and sets the sticky write-overflow bit (CR1 bit 2 and ring status bit 6). The change to fast has a fixed part of about 3.9 us (its self-refresh entry with the REF takes about 21 cycles at 24 ns, 0.50 us), so the same limits hold with more margin.

Resets
------

Each reset pin asserts the resets of its own domain at once and releases them through a two-flop synchronizer on the ungated clock of that domain. The link resets differ on the far side of the boundary. hb_link_rst_n is asserted at once by hb_rst_n, and by dfi_rst_n through a two-flop synchronizer on hb_ck. core_link_rst_n is asserted at once by dfi_rst_n, and by hb_rst_n through a two-flop synchronizer on the always-on core clock. Logic that keeps running on one side therefore never sees a reset from the other side's pin arrive in mid-cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 40

   * - Internal reset
     - Clock
     - Source
     - Resets
   * - hb_rst_sync_n
     - hb_ck (free)
     - hb_rst_n
     - ID and configuration registers, hb_ck always-on logic
   * - hb_link_rst_n
     - hb_ck (free)
     - hb_rst_n at once, dfi_rst_n through the synchronizer
     - transaction tag, memory transaction flag, write packer, hb sides of the three FIFOs
   * - core_rst_n
     - core
     - dfi_rst_n
     - every core unit
   * - core_link_rst_n
     - core
     - dfi_rst_n at once, hb_rst_n through the synchronizer
     - core sides of the three FIFOs, the dispatcher
   * - ring_rst_sync_n
     - ring_ck
     - ring_rst_n
     - ring registers
   * - mux resets
     - falling edges of dfi_fast and dfi_slow
     - dfi_rst_n
     - the mux's enable and boot-rate flops

A reset on either side of the boundary therefore resets both sides of every FIFO through the link resets. The side in the pin's own domain empties at once, and the far side within two cycles of its clock: hb_ck, which runs during resets, or the always-on core clock, which runs whenever the core is out of reset and stops only for a mux swap. Each reset pin must stay low for at least 200 ns, which lets the far side's synchronizer see hb_rst_n and dfi_rst_n. During a swap the core clock can go 66 ns between rising edges, or 90 ns when an enable synchronizer resolves late, so two core edges follow the pin's fall within 90 + 24 = 114 ns, and a third, for a link synchronizer flop that resolves late, within 138 ns. Three hb_ck edges come within 60 ns. While one side is in reset the other side sees the FIFO as full (writer) or empty (reader).

The side in the pin's own domain clears its FIFO pointers at once, and the far side's pointer synchronizers may take the jump to zero in the middle of a Gray step. The far side's link synchronizer samples the pin itself, while the pointers change only after the pin has passed the near side's reset buffers and the pointer flops, so the link synchronizer takes the reset at the same far-side edge as the pointer synchronizers take the new pointer, or earlier. The far side then reads the FIFO as empty or full from the cycle in which the changed pointer could first reach its logic. This ordering holds while the delay from the pin to the near side's pointer flops exceeds the clock skew by which the far side's pointer synchronizers can run late against its link synchronizer. ``make link-reset-order`` reads both on the layout in fast and slow mode at ss and ff, and requires the difference to exceed 0.05 ns for the synchronizer's capture window. Each command and read-return entry carries a two-bit transaction tag, so neither the tail of a write burst nor the data of an abandoned fill can be paired with a later transaction.

hb_rst_n alone resets the front end's registers (CR0 returns to 8FEC, the overflow bit clears) and both link resets. The core drops the command in progress, stops any read and discards write entries of the old transaction. A fill already requested runs to its end and installs its line, because the DRAM data is still valid. Dirty lines stay in the write-combining buffer and drain as usual. If the core branches are gated at the time, the core link reset still empties the core side of each FIFO within two core cycles, because its synchronizer runs on the always-on core clock and it clears the FIFO flops asynchronously, and it opens the core branches until it is released. In those two cycles the dispatcher may still pass write entries that it already sees, and the entries left in the write data FIFO are lost. Register transactions work while only the link is in reset. The host rule for the first transaction after a reset is given in the interface document.

dfi_rst_n alone resets every core unit, the mux's flops and both link resets, the hb_ck side two hb_ck cycles later. Both buffers lose their contents, and the DRAM contents are undefined afterwards. The mux restarts on its boot copy of the ring's rate (see Core clock), the core asks the ring domain for a fresh copy of the configuration, and the scheduler waits for dfi_init_complete before its first command. While the link is in reset the front end still answers register transactions, returns no word for a memory read (strobe held) and discards memory writes.

ring_rst_n alone resets the ring registers. The core keeps its shadow copy of the configuration, so the rate and the other settings do not change until the next ring update. The ring's handover copy has no reset, so that a ring reset cannot change it while the core samples it. A ring reset during a handover therefore lets the core finish with the handed-over values, or makes it wait and take the ring's reset values in a new handover, or, if the core had not yet seen the request, leaves its copy as it was.

Derived sizes and margins
-------------------------

Outline
~~~~~~~

The core is a 1.6:1 rectangle, long side east-west, at 46% utilization counting the standard cells after synthesis and the macros. The macros are six 512x32 macros of 683 by 417 um and one 256x32 macro of 480 by 398 um, 1.90 mm² together. With S the standard-cell area from the first synthesis, in mm²:

.. math::

   A_{core} = \frac{1.90 + S}{0.46}, \qquad
   W = \sqrt{1.6\,A_{core}}, \qquad
   H = \sqrt{A_{core} / 1.6}

The synthesis of the frozen RTL with 48 prefetch lines gives S = 0.339 mm² (run r02_place), so the core is 2,788.98 by 1,740.80 um (4.855 mm²) inside a die of 2,809.10 by 1,769.84 um. The die keeps about 10 um around the core on the west, east and north edges for the port-1 ties of the macros, and 19 um at the south, which puts the SRAM top edges 0.8 um above the 6.9 um routing grid. The outline was fixed at RTL freeze (see below). The north macro row needs 3 × 683 + 480 + 3 × 60 + 60 = 2,769 um of width, which fits any outline with S above about 0.30 mm². The channel between the rows is H − 834 um tall.

Read-hit latency
~~~~~~~~~~~~~~~~

A hit must deliver its first word in cycle 14 after the last command-address word. The path crosses into the core and back, and the table gives the worst arrival of each step, with every crossing taken at its worst clock alignment and the 3 ns bound on the Gray pointers. The command head is a register, but it loads the entry at the same edge at which its pointer becomes visible, so it adds no step. A new read no longer waits for the previous stream to stop, so there is no stop handshake on this path.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Fast (hb 10 ns, core 12 ns)
     - Slow (hb 20 ns, core 24 ns)
   * - Last command-address word sampled (edge 0)
     - 0 ns
     - 0 ns
   * - Command pushed at edge 1
     - 10
     - 20
   * - Write pointer through two core synchronizer flops
     - 37
     - 71
   * - Tag compare from the FIFO head, hit registered
     - 49
     - 95
   * - Macro address registered
     - 61
     - 119
   * - Data captured into the read-return FIFO on the second edge
     - 85
     - 167
   * - Write pointer through two hb_ck synchronizer flops
     - 108
     - 210
   * - First word in the front end's output register
     - 118
     - 230
   * - One more core cycle behind a fill word in the bank
     - 130
     - 254
   * - Required (edge 14)
     - 140
     - 280

The capture register is the read-return FIFO entry itself, placed with the front end, so the bus crossing has no stage of its own and takes the macro read's second cycle. The front end holds a word that arrives early until edge 14, so the host always sees 14 clocks on a hit. The path has no room for a further stage. The bound assumes that the read-return FIFO has room when the hit is registered. The front end discards entries of an old tag at one per hb_ck cycle from the new read's edge 0, and the first word needs only one free entry, so this holds after a short read too.

When a new read replaces a stream whose last macro read is still in its hold cycle, that read is cancelled: its bank's clock is not held and its word, which carries the old tag, is not pushed. A fill word that needs the bank then writes straight in, so the new read waits at most the one cycle of the row above. Without the cancel the skid register and the next fill word would take the bank in turn and the first word would miss edge 14 by up to 2 ns in fast mode (see Ordering models).

Configuration handover
~~~~~~~~~~~~~~~~~~~~~~

The interface promises that the core holds the values of a ring update within 1 us. The handover is a four-phase handshake, and each of its edges crosses through a two-flop synchronizer, so one pass takes at most three cycles of the receiving clock: two synchronizer flops and the edge that acts on the result. The worst case is an update at the very ring_ck edge that hands the old values over. That handover must run to its end (the core takes the old values, the ring sees config_get fall, the core sees config_put fall), and a second one then carries the new values. These are five passes, three into the core and two into the ring, so the bound is 9 core cycles and 6 ring_ck cycles, 9 × 24 + 6 × 50 = 516 ns with the core at 24 ns (408 ns at 12 ns). A synchronizer flop that resolves late adds a cycle to its pass, 3 × 24 + 2 × 50 = 172 ns for all five, and a mux swap can stretch one core cycle to 90 ns (see Resets), 66 ns more, which gives 754 ns. The rule for returning hb_ck to 100 MHz reads CR1 1 us after the last update, and the rate-change bit reaches CR1 one core cycle and three hb_ck cycles after the core takes the update, 838 ns at most.

Port budgets
~~~~~~~~~~~~

The pad block and the PHY clock their own registers at our clock ports, so every budget counts from the clock edge at the port and the block's insertion delay is spent inside it. Budgets are taken at ss with the 5% late derate on the tree and its full insertion delay (3.5 ns core, 3.0 ns hb_ck).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Fast mode
     - Slow mode
   * - DFI output, clock-to-output and wire
     - 12 − 5.5 − 0.36 − 1.05 × 3.5 = 2.47 ns
     - 24 − 11.0 − 0.72 − 1.05 × 3.5 = 8.61 ns
   * - DFI input, wire and setup
     - 12 + 0.95 × 3.5 − 0.36 − 6.0 = 8.97 ns
     - 24 + 0.95 × 3.5 − 0.72 − 12.0 = 14.61 ns
   * - HyperBus output, clock-to-output and wire
     - 10 − 4.5 − 0.30 − 1.05 × 3.0 = 2.05 ns
     - 20 − 9.0 − 0.60 − 1.05 × 3.0 = 7.25 ns
   * - HyperBus input, wire and setup
     - 10 + 0.95 × 3.0 − 0.30 − 4.0 = 8.55 ns
     - 20 + 0.95 × 3.0 − 0.60 − 8.0 = 14.25 ns

The output budgets leave room only for a flop at the edge, so every DFI output register is placed at the east edge and every HyperBus output register at the west edge, with no logic after them. No minimum delay is given for any input, so each input needs hold delay about equal to its tree's insertion delay at the fast corner.

Every DFI output register stands at its port, beside the port buffers of the DFI inputs and outputs, and the ECO adds the inputs' hold delay cells there. In runs r09_closure and r10_closure that column (x = 2,770 to 2,790 um) was filled to the row, and every marker that the ECO's routing left lay in it. Each cell on a DFI port's net and each DFI output register therefore keeps three sites free on either side in detailed placement; with that, run r11_closure's ECO routed its first round in two tries (the first stopped by DRT-1231) and its second in one.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

The core tree must reach every sink through the mux and a root gate in 3.5 ns with 0.6 ns of skew, in both functional modes, and the hb_ck tree in 3.0 ns with 0.5 ns of skew. The budget below is at ss without derate. The first column is the design split, and the second the stage delays read on the worst branch after the tree was built in run r05 (placement estimates, falling edge).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Segment
     - Budget, core (ns)
     - r05 after the tree (ns)
     - Budget, hb_ck (ns)
   * - Port buffer and trunk to the mux (east edge to the centroid)
     - 0.7
     - 0.68
     - 0.4
   * - NAND-NAND stage
     - 0.5
     - 0.45
     - 0.5
   * - Root gate (sdlclkp_4)
     - 0.4
     - 0.42
     - 0.4
   * - Root buffer, four for each branch (two in run r05)
     - 0.5
     - 0.47
     - 0.5
   * - Group buffer, up to four for each root
     - 0.5
     - 0.63
     - 0.4
   * - Sub-group buffer, at most four leaves (from run r07)
     - 0.4
     - none
     - 0.4
   * - Leaf buffer, at most 20 registers within 180 um
     - 0.4
     - 0.45
     - 0.4
   * - Insertion delay
     - 3.4, with 0.1 for the routed wires
     - 3.10
     - 3.0

The mux and the root gates are placed at the centroid of the core sinks, with the gates between each enable flop and its NAND beside that NAND. The flow places the tree's upper levels itself: below each root gate four clkbuf_16 root buffers take one quarter of the branch's registers each, split twice at the median across the longer side of their spread. Each root buffer drives up to four group buffers at the centroids of the quarters of its part, each group buffer drives sub-group buffers that each take at most four leaves, and each sub-group buffer drives leaf buffers at the centroids of groups of at most 20 registers that span at most 180 um (half perimeter), again split at medians. Every register thus sits below exactly five cells after the mux, and no branch needs delay cells. The always-on registers of each mux output are built the same way, with a copy of the root gate's cell (sdlclkp_4, enable tied high, test enable tied low) standing in for the gate, so that they sit below the same cells as a gated branch's registers; with a clkbuf_4 in its place (up to run r08_closure) they were the earliest sinks of each tree, 0.1 to 0.13 ns ahead of where the gate cell puts them at the tree stage. The SRAM gates of a branch hang from a root buffer of their own beside the branch's gate and stand midway between the clock pins of their macros. A gate that clocks one macro stands at its pin and is fed through two buffers at a third and two thirds of the way; a prefetch bank gate clocks two macros 370 to 420 um to either side, drives one clkbuf_16 beside it for each macro pin and is fed through one buffer at half the way, so that every SRAM clock pin sits below the same number of cells. In run r08_closure a bank gate drove its two pins itself, 0.32 pF at 1.41 ns of slew at ss, and put the prefetch SRAM clock pins last in the core tree at 4.56 ns. All clock nets take the default routing rule: in run r06_closure the trunks and upper levels were routed with twice the width and spacing on met3 and met4, and the detailed router left 150 wire pieces on them under the minimum area of met3 and met4 without reporting them, which sign-off's DRC found. scan_ck has a clkbuf_16 at its pin and one beside each mux's scan NAND, and a delay buffer at the ring_ck root brings the short ring tree closer to the other trees' mean in shift mode, where scan_ck reaches them all. The tree builder makes only the ring_ck tree. Because both PHY clocks share every buffer below the mux, the tree is built once, with the fast-mode SDC.

In run r04_signoff the tree builder's own tree below each gate had four to five levels and needed up to 1.9 ns of delay cells ahead of the always-on branch, which put the core insertion at 4.95 ns. Run r05_closure, with the placed upper levels and leaves of up to 32 registers, read 4.08 ns and 1.24 ns of skew, and its wide leaves broke the clock-pin slew limit on 2,044 pins. Bounding the leaves' span moves load up to the group buffers: after the tree stage of run r06_closure (placement estimates, ss) a group buffer drives 14 to 28 leaves and its stage takes 0.77 to 1.20 ns, against 0.6 ns in the budget, while the other stages keep to theirs (port buffer and trunk 0.49 ns, NAND-NAND 0.53 ns, root gate 0.41 to 0.45 ns, root buffer 0.57 to 0.64 ns, leaf buffer 0.50 to 0.60 ns). The budget is not met. Run r07_closure adds the sub-group level and four root buffers. Four trees were built on r07's placement and read at the tree stage (placement estimates, ss, fast mode) over the 5,452 core sinks: r06's tree gave 2.421 ns earliest, 3.087 to 3.843 ns between the 5th and 95th percentile and 4.222 ns latest; a sub-group level of at most six leaves under two roots 4.085 ns latest on the prefetch branch; four roots with sub-groups of at most four leaves 2.721, 3.099 to 3.694 and 4.211 ns (kept); the same with two groups a root 2.696, 3.101 to 3.843 and 4.165 ns. The latest sinks are tag registers of the prefetch branch far from the gate, whose root net carries 0.48 pF (0.61 ns) and group net 0.25 pF (0.68 ns): the distance from the centroid to the branch's far sinks, not the fanout, now sets the insertion, so the remaining step is the floorplan (mux and root gates nearer their branches, or the tag arrays nearer the centroid).

Run r14_release tried two changes on the placement of run r13_release, read at the tree stage (placement estimates, ss, fast mode, without derate, over the 5,452 core sinks). Without change the tree gave 2.715 ns earliest (the always-on branch), 2.988 to 3.556 ns between the 5th and 95th percentile and 4.048 ns latest. The 207 latest sinks, 3.53 to 4.05 ns, were prefetch tag registers that global placement had spread into the pocket beside the south macro row's west end, below the channel and under a group buffer of their own there. A placement blockage over that pocket, with taps removed under it, moved them out, but into the margins around the west region, next to the write data FIFO's head: 2.765 ns earliest, 2.979 to 3.841 ns, 4.456 ns latest (u_wcb.entry_data_q at the west edge of the core). A buffer at the centroid of each root buffer's part, between the root buffer and its group buffers, with one more feed buffer ahead of each SRAM gate, gave 2.962 ns earliest, 3.236 to 4.006 ns and 4.489 ns latest: a clkbuf_16 at ss takes about 0.26 ns with a light load and about 1.0 ns more for each pF, so a repeater costs more than the wire that it shortens, and the far part's new buffer drove the same spread of group buffers (0.75 ns). Neither change was kept. The far sinks are the core-clocked registers that sit with the west region: the read-return FIFO's storage, which the read-hit latency keeps beside the front end (Read-hit latency), the write data FIFO's head and the write buffer's entry registers fed by it, and the tag registers placed among them, 2.2 to 2.3 mm from the mux and 3.0 to 3.6 mm from the PHY clock ports at the east edge (Manhattan distance). Every path to them passes the port buffer, the NAND-NAND stage, the root gate and four buffers, so the tree is not expected to meet 3.5 ns while those registers stand at the west end; the target stays open.

Far-path budget
^^^^^^^^^^^^^^^

Before another tree is built, we check on paper whether any floorplan inside the fixed outline lets the core tree reach 3.5 ns. The branches of the present tree, read at the tree stage of run r14_release with ``make tree-stage`` (fast mode, ss, placement estimates, no derate), are listed below with their nearest and farthest sinks. Coordinates are in um, and the mux output stands at (1,678, 838), 1,271 um from the fast clock port at (2,809, 978).

.. list-table::
   :header-rows: 1
   :widths: 16 8 38 38

   * - Branch
     - Sinks
     - Earliest sink (ns)
     - Latest sink (ns)
   * - always-on
     - 68
     - 2.715, u_dram_ctl.drain_complete (1,049, 847)
     - 3.376, u_dram_ctl.drain_age[1] (1,054, 853)
   * - fifo
     - 704
     - 3.067, u_rret_fifo.storage[1][13] (708, 497)
     - 3.776, u_wdat_fifo.r_data[15] (484, 1,329)
   * - pb
     - 1,856
     - 3.002, u_pb.u_tags.allocated[5] (2,105, 543)
     - 4.048, u_pb.u_tags.line_tag[0][225] (395, 363)
   * - wcb
     - 1,500
     - 2.937, u_wcb.u_tags.dirty[82] (1,793, 1,209)
     - 3.606, u_wcb.u_tags.tag_q[282] (811, 948)
   * - sched
     - 1,317
     - 2.964, u_sched.queue_data[3][57] (2,577, 836)
     - 3.200, u_sched.bank_row[2][12] (2,596, 1,168)
   * - SRAM gates
     - 7
     - 2.939, prefetch p2 clk0 (2,057, 394)
     - 3.375, mask clk0 (60, 1,363)

The latest path of the pb branch reads, stage by stage: port buffer 0.412 ns on 0.231 pF with 0.128 ns of trunk wire, NAND2 0.210 ns, NAND3 0.194 ns, root gate 0.497 ns on 0.048 pF, root buffer 0.746 ns on 0.480 pF with 0.084 ns of wire, group buffer 0.743 ns on 0.253 pF (its input slew is 0.74 ns), sub-group buffer 0.564 ns on 0.204 pF and leaf buffer 0.398 ns on 0.075 pF. The cell delays follow from the kit's ss Liberty within 0.05 ns, so the budget below is computed from the same tables by ``scripts/tree_budget.py``. A clkbuf_16 at ss rises in about 0.27 ns plus 1.03 ns per pF, and met3 adds 0.215 fF and 0.157 ohm per um, so a run of 2 mm loads its driver with 0.43 pF and adds only about 0.07 ns of wire delay. A run is therefore cheapest unrepeated, and every buffer level costs at least 0.3 ns.

The budget takes the tree that the far sinks need at best: the port buffer and trunk, the NAND-NAND stage and the root gate as built, then one clkbuf_16 beside the gate for each run, a point-to-point run to a tap buffer at the centre of its region, the tap driving the region's leaves, and leaves of at most 20 registers. The branch with the most leaves (93, prefetch) sets how many runs leave the gate. Three tap sizes are tried (12 leaves on 800 um of wire, 8 on 600 um, 4 on 300 um), and with 24 runs the gate drives three splitters, each feeding eight run drivers. The table gives the best of the three, with 0.3 ns added for routing (routed minus tree-stage latest arrival in run r14_release).

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Floorplan
     - Far sink (um)
     - Run (um)
     - Tree stage (ns)
     - Routed (ns)
   * - Present
     - (17, 174), prefetch registers in the south-west pocket
     - 2,325
     - 3.546
     - 3.846
   * - Macros mirrored, every clk0 facing east
     - the same registers
     - 2,325
     - 3.546
     - 3.846
   * - Core registers kept east of the hb_ck region, pocket closed to core cells
     - (30, 1,340), data registers of the north row's westmost macro
     - 2,150
     - 3.478
     - 3.778
   * - Both rows moved east by half the spare width, mirrored, core registers east of x = 350 um
     - (350, 450)
     - 1,716
     - 3.306
     - 3.606
   * - Bound, not a floorplan: every core sink within 1,000 um of the mux
     - (978, 538)
     - 1,000
     - 3.019
     - 3.319

The head of the tree, from the port to the root gate's output, takes 1.40 to 1.62 ns, the splitters that 24 runs need 0.35 ns, and the tap and leaf below a run 0.77 to 0.93 ns. That leaves 0.5 to 0.7 ns for the run inside 3.5 ns with the routing allowance, enough for about 1.0 mm from the mux. The seven macros cannot come that close. The north row needs 2,769 um of the core's 2,789 um, and the two rows together leave 620 um spare, so in any arrangement one macro starts within about 350 um of the west edge. Its data registers stand along its port-0 edge, at least 1.7 mm from the mux, and the mux cannot move west without taking the same distance from the trunk. Moving the mux west costs the east sinks the same wire, since the scheduler's registers stand within 600 um of the port. No floorplan inside the outline reaches 3.5 ns on paper, and the segment that limits it is the run from the mux to the westmost macro's data registers, on top of a head and levels that already take 2.3 ns. The tree was therefore not rebuilt, and the core insertion and skew targets stay open (see the pending rows of the sign-off limits).

The skew target follows the insertion. The DFI port registers hang from the always-on and scheduler branches, at 3.05 to 3.36 ns for the output registers at the tree stage, and the worst DFI output (dfi_frequency[0], +0.197 ns at ss in run r14_release) loses about 0.105 ns for each 0.1 ns that its register's clock comes later. With the latest sink at 4.36 ns routed, a skew of 0.6 ns would put every DFI register at 3.76 ns or later, up to 0.7 ns later than now, and the DFI inputs, which have no minimum delay, would need more hold delay at ff in the east column, which runs r09_closure and r10_closure found full. Such a tree was not built or timed.

Far-path budget with inverting levels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The budget above costs every level below the root gate as a clkbuf_16, which is two inversions. At ss with 0.3 ns of input slew a clkinv_16 rises in 0.149, 0.228 and 0.374 ns into 0.02, 0.1 and 0.3 pF, a clkinv_8 in 0.163, 0.279 and 0.514 ns, and a clkbuf_16 in 0.323, 0.418 and 0.629 ns. An inverter's input is heavier (clkinv_16 38 fF, clkinv_8 20 fF, clkbuf_16 7.5 fF), so it pays only where the level above drives few cells. ``scripts/tree_budget.py`` therefore also builds the far path from four levels below the root gate: splitters beside the gate, one run driver for each tap beside the splitters, a tap at the centre of its leaves, and leaves of 20 registers. It tries every level as a clkinv_16, clkinv_8, clkinv_4 or clkbuf_16 with an even number of inverting levels, three tap sizes (12 leaves on 800 um, 8 on 600 um, 4 on 300 um) and two, four or eight runs a splitter, and looks each stage up in the kit's ss Liberty at the slew and on the edge that the stage above gives it. The head, from the PHY clock port to the mux output, is costed as before from the trunk to the mux.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Floorplan and levels
     - Far register (um)
     - Splitter, run, tap, leaf
     - Tree stage (ns)
     - Routed (ns)
   * - Present (run r15_release), mux at (1,678, 838), best levels
     - (17, 174), prefetch registers in the south-west pocket
     - clkinv_4, clkbuf_16, clkinv_16, clkbuf_16
     - 3.264
     - 3.564
   * - Present, every level an inverter
     - the same
     - clkinv_8, clkinv_16, clkinv_16, clkinv_4
     - 3.331
     - 3.631
   * - Present, every level a clkbuf_16
     - the same
     - clkbuf_16 at every level
     - 3.546
     - 3.846
   * - Core registers east of the hb_ck region, west macros mirrored, mux at (1,831, 920), best levels
     - (740, 436), the west region's corner
     - clkinv_8, clkbuf_16, clkinv_16, clkbuf_16
     - 2.925
     - 3.225
   * - The same, levels as built (four splitters a branch)
     - the same
     - clkbuf_16, clkbuf_16, clkinv_16, clkinv_8
     - 2.959
     - 3.259
   * - The same, every level an inverter
     - the same
     - clkinv_8, clkinv_16, clkinv_16, clkinv_4
     - 2.997
     - 3.297
   * - The same, every level a clkbuf_16
     - the same
     - clkbuf_16 at every level
     - 3.162
     - 3.462

Inverters win at the tap and the leaf, where a single driver feeds them, and gain 0.2 to 0.3 ns over a tree of clkbuf_16 buffers. At the run driver a clkbuf_16 wins, because the splitter above drives eight of them. On the present floorplan no choice of levels reaches 3.5 ns routed, since the run to the south-west pocket alone takes 0.85 ns. With every core register east of the hb_ck region the far register moves to the west region's corner, 1,575 um from the mux, and the levels read 2.9 to 3.0 ns at the tree stage, the first rows of the budget under 3.5 ns routed. The far SRAM clock pin is then w0's clk0 at (713, 1,385) with its macro mirrored, 2.790 ns through the root gate, a splitter, a run driver and the SRAM gate.

That floorplan was built as flow variant core_region (``make place tree tree-stage LAYOUT_VARIANT=core_region BUILD=folder``), recorded as run r16_tree. The mask macro moves into the north row's middle so that w0 fills the row's west end down to the channel, the macros west of the mux are mirrored so that clk0 faces it, the core registers leave the west region, which then spans the channel's height, the ring_ck registers take the south-west pocket, the east strips are closed during global placement, and placement and the tree stage read one SDC mode for each corner. The tree (flow/cts_inverting.tcl) has four clkbuf_16 splitters for each root gate, a run driver for each tap sized against the clock's latest head and run, clkinv_16 taps of at most four leaves within 500 um and clkinv_8 leaves, and the always-on branches' stand-in gate is a sdlclkp_2. At the tree stage (placement estimates, ss) it reads 2.664 to 3.171 ns in fast mode and 2.702 to 3.209 ns in slow mode, 0.507 ns of skew, against the 3.2 and 0.45 ns that leave room for routing. It was therefore not routed, and the core tree target stays open. Every level but two keeps to the budget within 0.05 ns. The root gate drives four splitters and the SRAM splitter (0.54 to 0.56 ns against 0.43 ns for three splitters), and a splitter drives up to 16 run drivers (0.37 to 0.49 ns against 0.35 ns for eight). The head to the mux output takes 0.95 ns, the root gate and splitter 1.0 ns, and every run is sized to about 0.65 ns, so each branch's latest sink lands near 3.17 ns whatever its distance. The skew comes from the sinks beside the mux: a write buffer tag register 20 um from the mux is reached at 2.664 ns through the weakest run driver (clkbuf_4), 0.5 ns ahead of the far taps. The segment that limits the tree is thus the head and the root gate, about 1.5 ns before any run starts, and the spread that a run of a few microns cannot make up without delay cells.

The floorplan has a cost in the data paths that the tree stage does not show. Placement with ideal clocks (``flow/report_timing.tcl``, the three corners in one mode as for every placed figure in the run records) reads fast mode at -2.95 ns and -938.4 ns TNS against -2.05 ns and -130.6 ns for run r15_release's placement, and slow mode at -2.13 ns against 0.00 ns. The worst paths are the core reset's fan-out to the DFI output registers and the read-return words, now east of the west region, to the HyperBus data outputs (Read-hit latency). None of it was repaired, because the tree was not routed.

Write bandwidth
~~~~~~~~~~~~~~~

The worst write load is one-word writes to separate lines, which cannot be stalled. The buffer keeps a dirty bit for each 16-byte sector and drains only dirty sectors, as masked BL8 writes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Per one-word write to a new line
     - Fast mode
     - Slow mode
   * - Arrival interval, 18 hb_ck clocks
     - 180 ns
     - 360 ns
   * - Buffer macro time, entry (1 cycle) and drain read (4 cycles)
     - 60 ns
     - 120 ns
   * - Drain interval, one sector every 6 cycles
     - 72 ns
     - 144 ns
   * - DRAM bus, WR (2 cycles) and a row change every 16 lines (6 cycles)
     - 29 ns
     - 58 ns
   * - Buffer macro occupancy
     - 33%
     - 33%

A 128-byte write occupies 81 hb_ck clocks (810 ns in fast mode) and costs 16 entries and 8 drain reads, 48 core cycles or 576 ns of macro time. Its 8 drains at one per 6 cycles also take 576 ns, so the buffer keeps up with full-line writes as well. A write into a dirty sector whose mask word is not in the mask register costs 4 cycles instead of 1. It only happens to a sector that is already dirty, so it adds no drain. Refresh takes about 2% of the DRAM bus.

Memory map
----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 20 38

   * - Macro
     - Type
     - Instance
     - Address
     - Word contents
   * - P0
     - 512x32
     - ``u_pb``/``u_p0``
     - {line[5:0], word[3:1]}
     - bits 31:0 of the even core words (bank 0)
   * - P1
     - 512x32
     - ``u_pb``/``u_p1``
     - {line[5:0], word[3:1]}
     - bits 63:32 of the even core words (bank 0)
   * - P2
     - 512x32
     - ``u_pb``/``u_p2``
     - {line[5:0], word[3:1]}
     - bits 31:0 of the odd core words (bank 1)
   * - P3
     - 512x32
     - ``u_pb``/``u_p3``
     - {line[5:0], word[3:1]}
     - bits 63:32 of the odd core words (bank 1)
   * - W0
     - 512x32
     - ``u_wcb``/``u_w0``
     - {line[4:0], word[3:0]}
     - bits 31:0 of each core word, written with byte masks
   * - W1
     - 512x32
     - ``u_wcb``/``u_w1``
     - {line[4:0], word[3:0]}
     - bits 63:32 of each core word, written with byte masks
   * - M
     - 256x32
     - ``u_wcb``/``u_mask``
     - {line[4:0], sector[2:0]}
     - bits 7:0 byte enables of the even word of the sector, bits 15:8 of the odd word, bits 31:16 written 0 and never read

Four 512x32 macros hold exactly 64 lines, so PREFETCH_LINES can be set from 48 to 64 without changing the macros. A mask word is written whole on the first write to a clean sector, so no clearing pass is needed. Every macro uses its read-write port 0, and port 1 is tied off.

Floorplan
---------

The macros stand in two rows flush with the north and south core edges, with their port-0 edges facing the central channel and 60 um between neighbours. Both rows start 60 um in from the east core edge. The north row holds P0, P1, W0 and M, from the east corner. The south row holds P2, P3 and W1, from the east corner, which leaves the south-west corner for the ring, configuration and scan logic. Port 1's tie pins lie on the top and right macro edges, so the die keeps a margin of about 10 um around the core.

The channel between the rows is about 900 um tall. The front end and the hb_ck sides of the FIFOs take its west end, the DFI datapath and scheduler its east end, and the tags of both buffers the middle. The fill path is therefore next to the PHY. The read-return bus and the drain bus each cross the long axis once. Soft blockages keep cells out of the gaps between macros.

The placer does not find the west end by itself. In run r04_signoff the read-return words stood at the east edge, 2 mm from the front end that reads them, and the crossing path into the front end's output register took 12.7 ns against its 10 ns bound. Global placement therefore holds the front end, the hb_ck sides of the three FIFOs (the command and write data words and their write pointers, and the read-return read pointer) and the read-return words in an exclusive region at the west end of the channel, together with every cell whose loads or drivers all belong to that group. The read multiplexers of the command and write data FIFOs, that is every cell on a path from a stored word to the D pin of the FIFO's head register, join the region too, so that only the head registers' inputs cross its edge. In run r05_closure the multiplexers stood outside, and about 1,600 storage outputs crossed the edge: global routing detoured nets of 120 um by over 2 mm there, and those nets broke the slew limit by up to 15 ns. The region spans the channel's height less 20 um at each side and is as wide as the group's cell area needs at 60% of the placement density, because the multiplexers need more wire per cell than the channel's average. It is removed after global placement. The read-return words are written from the macro read, which has two core cycles (24 ns), so the bus crosses the channel on that path rather than on the 10 ns crossing.

Placement density
~~~~~~~~~~~~~~~~~

Cells take about 0.43 mm² after placement and about 0.50 mm² after the tree and repair, in a channel of about 2.9 mm² outside the macros. Spread evenly they would fill 15% of it, which would stretch every net, so the target density is set by the routing that a region at that density can carry. Global routing of run r04_signoff needed 5.97 m of wire. The four signal layers give 7.7 um of track per um² (pitches 0.34, 0.46, 0.68 and 0.92 um), and 5.2 um per um² after the layer adjustments below. At density d the wire lies over 0.43 mm² / d, so the demand is 13.9 d um per um². Keeping it within 80% of the supply gives d ≤ 0.30, which is the target density. At the 0.50 of run r04_signoff the demand was 7.0 um per um², and detailed routing did not converge. Placement is routability-driven as well as timing-driven, and local inflation is capped at a density of 0.60.

Routing
~~~~~~~

Global routing already counts the grid's straps and vias and the macros as blockages, so the layer adjustments hold back only what pin access and the detailed router need. On met1 the rails and the cells' pin access points leave a little over half of the tracks (0.45 held back). Every met1 pin is reached through met2, so met2 keeps 0.35. met3 and met4 carry longer wires with few vias and keep 0.15 each. Placement reads the same values. In run r04_signoff met1 and met2 were held back by only 0.30 and 0.15, and the detailed router's shorts and spacing errors lay on those two layers.

Detailed routing runs until it reports no violation. Antennas are repaired mainly on the global route, in a single pass that tries layer jumps before diodes and keeps a 20% margin on the kit's ratio for the detailed router's longer wires. Diodes added after detailed routing make the router start over from its first pass (9,042 diodes on 2,594 nets took a finished route back to 68,100 violations in run r05_closure), so only the nets that still break the ratio after detailed routing get diodes there, at the kit's ratio, for up to three rounds.

The last timing and electrical repair is an ECO on the routed database. Fast mode repairs wires, setup and hold on the extracted parasitics of the detailed route, and shift and slow mode then repair hold, each in a session of its own, since the timer holds one mode's constraints at a time. Each of these sessions, and those of the trim, sizing and final stages, reads the mode's SDC once for each corner, into an SDC mode of its own, so that every corner is timed as sign-off times it, one at a time. With the three corners in one mode, as up to run r14_release, the timer gave the core clock, a generated clock at the mux output, the earliest source latency of any corner and the latest of any at every corner: on run r14_release's final database u_dfi.fill_wdata[62] read -0.630 ns of setup at ss, with 0.364 ns (the ff figure) from the port to the mux output, where sign-off reads +0.048 ns with 1.041 ns, and the DFI read-data inputs read up to 0.76 ns short of hold at ff where sign-off reads them met. Hold repair had padded those inputs with delay cells (eight on fill_wdata[62], 7.76 ns at ss) for hold misses that did not exist, and the trim stage then worked on setup misses that sign-off never saw. The stages before the ECO (the tree stage's mode repair and the repair on the global route) and the ECO's routing sessions still read the three corners in one mode. Cells that the repair leaves alone are locked while the new and resized cells are legalized, so their wires stay valid. Every net whose pins changed, whether by a new, resized or moved cell, a swapped pin or a load moved to a clone, loses its wires, and only those nets are routed again, globally and then in detail. Incremental global routing takes only nets that change in its own session, so the routing session makes each listed net again, under its own name, before it routes. In run r06_closure it only connected their pins again, and the 177 nets that the fast session had created were left unrouted. Antenna diodes then go in for up to four rounds, each followed by a detailed route. The ECO runs in two rounds: the second repeats the three sessions on the extracted parasitics of the first round's route, because rerouted nets change their loads and repair_design on extracted parasitics can resize but not always buffer (RSZ-0075), and only the second round places diodes. After repair_timing -hold, which can stop with endpoints still short (RSZ-0064), each endpoint whose hold slack stays under 0.02 ns and whose setup slack at ss is at least 0.8 ns gets a dlygate4sd1_1 of its own at its pin, and another in each of up to two more passes while it stays short (the cell gives about 0.33 ns at ss and 0.1 ns at ff); asynchronous pins and the clock mux's cells are left out. In each round's fast session, a register clock pin more than 350 um from the driver of its clock net gets a clkbuf_8 at the centre of its group of far sinks, and the net's near sinks one of their own, so that the long wire drives only buffer inputs: in run r07_closure the ring's last register, 1,053 um from its leaf buffer, and the core mux's flops at the far ends of the PHY-clock trunks gave 18 clock pins over 150 ps at tt. SRAM clock pins are left out, since the tree stage gives each a driver of its own. After repair_design, each driver whose net still breaks the slew or capacitance limit (where repair_design stopped with RSZ-0075) has its loads split at medians into groups of at most 200 um half-perimeter, and each group more than 150 um from the driver gets a buf_8 halfway between them. Repair on the global route and in the ECO uses no buffer weaker than buf_2: in run r08_closure both placed clkbuf_1 and clkbuf_2 wire repeaters, the ECO's on new nets that have no parasitics in its view and look like wires of no length, and once routed these carried 1.3 to 3.5 ns of slew, and one on the worst setup path 108 fF. Each diode round repairs to 10% under the kit's ratio, and the second round has up to four: run r08_closure left 13 nets after three rounds at the ratio itself, most barely over it. The detailed router can stop with DRT-1231 on a pin of an untouched net that a new or resized neighbour left without an access point (run r07_closure, after 51 hold buffers); that net then loses its wires and the router runs again. The router stops after 25 iterations (the ECO routes of run r08_closure ended in 9 to 22); if markers remain, the routed database is kept and the next try starts from it and routes only the nets that the markers name. In run r09_closure the first round's route held two met1 shorts among the DFI port buffers from its 31st iteration on, with iterations growing to 20 minutes each, and rerouting all of the round's nets again ended with one marker in the same place. A listed net that still has its wires only loses them, since making such a net again stopped the global router (a segmentation fault in its update of dirty routes, run r09_closure). Before a try that starts from the kept database, each standard cell whose outline holds a marker and that has a pin on one of its nets is mirrored about its vertical axis in its row, and its nets and the signal nets of the cells within 5 um of the marker are routed anew: in run r09_closure the same two met1 shorts, between the D or SCD and SCE pins of DFI output registers (sdfrtp_4) and the nets beside them, outlasted 36 iterations of the kept-database tries, and with the two registers mirrored the try routed 61 nets to no violation in 16 iterations (run r10_closure). Wires, setup and fast-mode hold are also repaired on the global route's parasitics before detailed routing, outside incremental mode, with the moved cells' nets routed again afterwards: in run r08_closure that took about two minutes and brought 979 slew misses to 26 and fast setup from -1.32 ns to -0.39 ns. (In incremental mode the global router reroutes the nets of every repeater at once; in run r05_closure, in a congested channel, the first pass of repair_design had not ended after ten minutes.) The global route's parasitics still underrate the detailed route where it detours: in run r08_closure a three-pin net with 336 um of half-perimeter had 1,311 um of wire and five times the estimated capacitance, and the detailed route read 3,458 slew misses.

After the ECO a trim stage swaps hold delay cells on failing fast-mode setup paths for weaker ones. Each ECO session repairs hold in its own mode and does not see fast mode's setup: in run r11_closure the slow sessions added 34 and 17 hold cells on the DFI read-data inputs, where the fast session had left endpoints of u_dfi.fill_wdata without setup room; one dlygate4sd3_1 gives 0.37 ns at ff and 1.27 ns at ss, so an endpoint 0.10 ns short of hold ended 0.37 ns over it at ff and 0.93 ns short of setup at ss, and 22 such endpoints made the worst fast-mode setup of the routed ECO (-1.71 ns in the flow's view). For each failing endpoint at ss, each delay cell on its worst path steps down its family (dlygate4sd3_1 to sd2_1 to sd1_1, dlymetal6s6s_1 to s4s_1 to s2s_1) while the hold slack of every path through it stays at least 0.07 ns at tt and ff in fast mode; the margin covers slow mode, whose input clocks reach the same registers up to 0.03 ns apart from fast mode's. A weaker cell is no wider, so it keeps its place. Shift and slow mode then repair hold in sessions of their own, and the trimmed cells' nets are routed again.

The trim stage then takes four more steps on the same parasitics, before the shift and slow sessions. First, an output buffer that its register reaches only through non-inverting repeaters is moved onto the register's own net when the register stands within 100 um of it and a repeater of the chain more than 100 um away, and a repeater left without loads is removed: in run r11_closure the four failing DFI outputs (dfi_wrdata_p0[30] worst, -0.496 ns at ss) came from registers beside their ports whose Q also feeds the core, and repair had put the output buffer at the end of three buf_16 repeaters that ran about 700 um into the core and back, 2.1 ns after the register's clock pin. A chain from a driver farther away (the scan outputs) is a wire's repeaters, and a chain whose repeaters all stand near the output buffer shields the port from the register's other loads; both stay (in run r12_closure, which moved every output buffer behind a near register, u_dfi.wrdata_q[21] then drove loads 600 um away and its output buffer at 1.07 ns of slew). Second, each combinational cell of drive 4 or less on the worst path of an endpoint with under 0.1 ns of setup at ss takes the next larger size of its family, when that gains the endpoint at least 5 ps and leaves hold through the cell at 0.07 ns or more at tt and ff; no cell or net is added, since a new net has no parasitics in this session, and repair_timing's own sizing stops in this session with a segmentation fault in the global router's callback. Third, a net that breaks a limit and is driven by an input port, an SRAM output or a standard cell whose own output breaks the limit gets a buffer beside its driver that takes every load (buf_16 at a port, whose buffer drives the split buffers of the whole net, buf_4 at an SRAM pin, buf_8 at a standard cell): repair_design leaves the first two (scan_mode is under case analysis in every mode, and a macro pin is not resized), and in run r11_closure an inv_1 drove u_clocks.u_hb_mux.functional at 1.10 ns. A weak driver whose paths have under 0.2 ns of setup at ss, or of hold at tt and ff, keeps its net, since the buffer makes its paths faster at ff (in run r12_closure a buf_8 behind u_rret_fifo.storage[3][43] left a scan link 0.004 ns short of hold at ff). Fourth, that buffer's net and every other net over a limit have their loads split at medians as in the ECO. The limits are taken with margins, 0.9 ns of slew and 90% of the SRAM output's 27.56 fF, because the nets that this stage adds or routes anew read here on the ECO's parasitics: in run r11_closure's sign-off 27 pins ended between 1.00 and 1.10 ns at ss, among them nets that the trim stage had split, and one SRAM output's net at 28.66 fF, which had read under the limit here. The new and resized cells are legalized with every other cell locked, and the changed nets are routed with up to four diode rounds (run r12_closure left one net on met4 over the ratio after two).

A sizing stage follows the trim stage and reads the trimmed route's own parasitics. The trim stage sizes on the ECO's parasitics, and after its route run r13_release's sign-off read u_pb.u_stream.stream_index[3] 0.016 ns short of setup at ss. The sizing stage takes the trim stage's second step again, with 0.05 ns of margin: the margin covers only the route of the resized cells' nets, which is all that changes after it. The resized cells are legalized with every other cell locked, their nets are routed again with up to four diode rounds, and the GDS is written from its database. In run r14_release it sized four cells, one of them a nor2_2 to nor2_4 on stream_index[3] (-0.016 to +0.070 ns), and sign-off read +0.024 ns as the worst fast-mode setup at ss. The sizing stage also takes the slew of every net back under 0.97 ns at ss. Once each corner was timed on its own, the ECO's repair_design brought slews up to the 1.0 ns limit rather than under it (2,268 pins between 0.9 and 1.0 ns at ss), and the later routes pushed 17 of them to 1.00 to 1.03 ns, which sign-off failed. The driver of each net with a pin over 0.97 ns on the trimmed route takes the next larger size of its family while hold through it stays at 0.07 ns or more at tt and ff. Every net of a resized cell is routed again, and in a trial a rerouted scan link went from under 0.97 ns to 1.03 ns, so each such net that already reads over 0.90 ns has its own driver sized up in turn. A resized register's clock leaf net is routed again with the rest. The trim stage's own slew limit of 0.9 ns, set after the constraints are read, no longer takes effect with a mode for each corner, and the ECO still repairs to the limit itself; both are left as they are.

A port timing stage follows the sizing stage and writes the database for the GDS. It mends three things that the earlier stages do not see, each on the routed database with the sized route's parasitics. First, on every output path with under 0.15 ns of setup at ss, a buffer that drives a single load within 50 um, from an input net as short, is taken off the path, and the stage fails unless the port gains at least 0.02 ns with its hold still met. In run r17_release u_dram_ctl.frequency_slow reached dfi_frequency[0] through a buf_12 and a buf_16 whose only load was the output buffer 5 um away, and the port read -0.124 ns; without the buf_16 it read +0.251 ns in run r18_ports. Second, every load of a PHY clock's trunk more than 200 um from the mux's NAND input, antenna diodes included, moves to a clkbuf_8 beside the NAND, so that the port buffer drives the wire to the mux only. In run r17_release the dfi_fast trunk ran 850 um on past the mux to the boot-rate flop, its port buffer rose 0.14 ns slower than it fell into 0.49 pF, and the core clock's high phase on the routed netlist read 5.916 ns at ss; with the trunk ended at the mux it read 5.983 ns. Third, in shift mode scan_ck reaches every tree through its mux, and the hb_ck tree, the shortest, clocked its port registers about 1.3 ns ahead of the mean of all port registers. A delay cell between the hb_ck mux's scan feed and its NAND, which only shift mode uses, moves that tree later without touching the functional modes, and the stage keeps the clkdlybuf4 cell that leaves the least spread about the mean (clkdlybuf4s50_2 in run r18_ports, 1.313 to 0.804 ns at sign-off). The fast and shift sessions each repair hold in their own mode, slow mode then repairs hold, and the changed nets are routed with up to four diode rounds.

The HyperBus pins sit in the centre band of the west edge and the DFI pins in the centre band of the east edge, between the macro rows. The ring and scan pins are on the west part of the south edge. Signals route on met1 to met4.

Power
-----

The grid has met1 rails and straps on met4 and met5, and the met5 straps are the block's supply pins. Over the macros, met5 straps connect to the macros' met4 supply pins. Static IR drop must stay at or below 3% on each rail, with 6 mW for each 512x32 and 4 mW for each 256x32 macro, because the macro models carry no power.

The met4 straps are as sparse as the drop allows, because each one is joined to the met1 rails of its net in every row by a via stack through met2 and met3, where the channel needs its tracks. In run r04_signoff the standard cells drew about 65 mW on the sustained workload (107.0 mW in all, of which 41.9 mW is the macro estimate), which at 1.60 V is 41 mA over 640 rows of 2.79 mm, or 23 nA per um of rail. We take five times that, 0.12 uA/um, for the densest rows and for bursts of activity. A met1 rail of 0.48 um has 0.26 ohm/um, and a rail fed by straps of its own net at a pitch P drops j r P²/8 at its middle. We give the rails a third of the 3% budget, 16 mV, and keep a tenfold margin on that, which allows P up to sqrt(8 × 1.6 mV / (0.12 uA/um × 0.26 ohm/um)) = 640 um. The rows in the gaps between the north macros end at both macros and carry the port-1 ties, so a VDD and VSS pair stands in the middle of each gap, and the pairs repeat at half the macro step, 371.55 um. Each rail then drops at most 0.54 mV (0.03%), and the grid has about 4,800 via stacks to the rails instead of about 65,000 with the earlier strap every 13.6 um. The met5 straps stay at a 27.2 um pitch, since met5 carries no signals. Sign-off's IR check reads the whole grid with the macro estimates.

Idle standard-cell power (hb_cs_n high, DRAM in power-down, clocks running, fast mode) must be at most 15% of the sustained-read figure. This needs every gated branch closed at its root while idle, and it is why the wake rules above keep only the always-on logic and the refresh path running. The DRAM control enters power-down after 16 idle cycles with pd_enable set.

Test
----

Scan replaces every flop except the mux's own flops (four enable flops, eight boot-rate flops and the four flops of the two reset synchronizers), which stay unscanned because they must run on the PHY clocks in shift mode. Eight chains are stitched: six in the core domain, one in the hb_ck domain and one in the ring_ck domain, so no chain crosses between trees. In shift mode every scanned flop is clocked by scan_ck through the NAND-NAND muxes, and the root gates are open while scan_en is high. The project's scan script flushes a pattern through every chain in simulation.

Shift mode is timed with scan_en high and every reset pin inactive, as the tester holds them, so it times scan_in to the first flop of each chain, each link along a chain and the last flop to scan_out, at the 22 ns port budget. The scan flops' D and DE pins and the clock gates' GATE pins are not timed in shift mode, because with scan_en high each flop takes SCD and each gate passes every edge, while the kit's views keep those checks unconditional. The scan flush run shows that every chain shifts. Capture, where scan_en falls for one scan_ck edge and paths between the core, hb_ck and ring_ck trees are captured, is a test mode that the specification does not list, and it is not timed. Its patterns must allow for the skew between the trees.

Ordering models
---------------

The ordering between the prefetch buffer, the write-combining buffer and the scheduler was checked in Murphi before the RTL was written. ``make model`` builds both models with rumur and runs them outside CI, and a run that passes five minutes fails. The figures below are from ``make model`` on the current models.

The message model (``model/ordering.m``) has the front end, the dispatcher, both buffers, the scheduler and the DRAM, at two lines of two sectors, two prefetch lines, one write-combining line, command, write data and read-return FIFOs of two entries, a scheduler queue of two, two tags, four host transactions and a free-running refresh. It checks that a read returns the latest write, that words come in burst order, that only one fill is in flight, that every clock branch opens when it has work, and that the core settles with every branch closed once the host goes quiet. Data is kept for one location only, which is enough because the two lines are symmetric under next-line prefetch. A stop and the next read's start can fire one after the other, so the message model also covers a read that replaces a stream. The pipeline model (``model/prefetch_pipeline.m``) steps the prefetch buffer one clock edge at a time with its tag table, sector valid bits, pending miss, registered invalidation, fill state, skid registers and macro hold cycles, at two lines of two sectors (four words) and a read-return FIFO of three. It follows the block's rules: a read may start at any edge and replaces a running stream, a stream issues no macro read at an edge that stops or replaces it, words in flight keep the old tag, a miss takes its victim one edge after the lookup, and an invalidation is applied one edge after the write. Next-line prefetch lookups are free to happen at any edge at which the fill engine is idle. It checks that a valid sector holds current data, that a captured word of the current read is the line's latest data, that no line is held twice, that no macro is clocked between a read and its capture, that no fill word is lost and that no entry is pushed into a full FIFO. It also checks that a hit's first word is captured within five edges of rd_start, given room in the read-return FIFO for the words in flight and one more.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ordering
     - 9,670,026
     - 171 s
     - no error
   * - prefetch_pipeline
     - 396,048
     - 135 s
     - no error

With each rule removed in turn, the models find these faults (the message model then with three host transactions).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule removed
     - Fault found
   * - Stale fill
     - A read is abandoned while its fill is requested, a write to the same line follows, and the fill sets the sector valid with the DRAM's old data.
   * - Flush before fill
     - A write is followed by a read miss of its line, and the fill reads the DRAM before the dirty sector has drained.
   * - maint_req opens the scheduler branch
     - With the host quiet, a refresh falls due and never happens.
   * - A read stops when the host goes idle
     - After the last read the stream fills the read-return FIFO and holds pb_busy, so the core never settles.
   * - Fill ends with its last word in the macro
     - A fill that ends when its last word arrives leaves that word in a skid register with no fill to write it to.
   * - Hit bound of five edges, tightened to four
     - A hit on the critical sector of a line still being filled waits one cycle behind a fill word.
   * - Cancel of a replaced stream's read in its hold cycle
     - A read replaces a stream whose last macro read holds bank 0, the next fill word for bank 0 goes to the skid register, and the new read's word 0 waits for the skid write and the following fill word. Its first word is captured six edges after rd_start.
   * - Victim's valid bits masked while its miss is pending
     - A read of the missed line streams from the victim in the cycle before it takes the new tag and returns the old line's word.
   * - Victim's old tag masked from the compare
     - A lookup of the victim's old line hits it in the cycle before it is replaced, and the read then streams a line that is no longer there.
   * - Invalidation of the missed line drops the fill
     - A prefetch lookup misses in the cycle that a write to the same line is accepted, and the fill installs the line without the write.
   * - Lookup of a line with an invalidation pending is a miss
     - A read in the cycle after a write to its line hits the old data.

These are the points the models made us decide:

* An invalidation frees a line that has no fill. A line whose fill has not yet been requested is released and its fill cancelled. A line whose fill is in flight is marked stale, its words are written but set no valid bit, and it is released when the fill ends. A stale line never hits.
* A fill ends, and a stale line is released, only when its last word is in the macro, not when it arrives.
* A sector becomes valid when both of its words are in the macro, so a word still in a skid register is never read.
* The skid register has priority over the arriving fill word, and that word over the read stream. A read-first order was also checked and passes, but it gives no better bound.
* A read stops on the next command or when the host goes idle. A new read replaces the stream at once instead of waiting for it to drain, and the stream issues no macro read at that edge.
* A miss takes its victim one edge after the lookup. In between, the victim is masked from the compare and from the stream, and a lookup of the missed line hits it (see Prefetch lookup and fill).
* A two-bit tag can be reused only after the earlier transaction's words have left the read path. The model enforces this as an assumption. In the block it holds by timing, because a read stops within a few core cycles of the next command, so its last words reach the front end, and are discarded there, long before a transaction three later takes data at its edge 14.
* The hit bound holds only when the read-return FIFO has room at the lookup for the words in flight and one more, which the front end's discarding of old-tag entries gives.
* A replacing read cancels the old stream's read that is in its hold cycle, so the bound of five edges holds after a replaced stream too (171,632 states, 45 s with four threads).

The models leave out resets, the rate-change sequence (beyond a held scheduler), power-down, byte masks within a sector, write-FIFO overflow (the host model stays inside the allowance), and CR0 burst lengths shorter than a line. The pipeline model also leaves out linear bursts crossing into the next line, the flush step of a fill and the demand queue. A read whose miss cannot be taken at once is not started there, so a second miss during a pending one, and the queue's replacement rule, are covered only by the short_reads run. The message model was cut to four host transactions and two-entry FIFOs to stay under five minutes, so it does not cover sequences that need more transactions or deeper FIFOs to collide.

RTL freeze
----------

The RTL is frozen as of commit 4f32d0e, the state that the first full layout pass was built from. Its synthesis gives S = 0.339 mm² (338,699 um² of cells, 33,178 cells), so the formula above gives a core of 4.862 mm². The floorplan takes the nearest row count that keeps the SRAM top edges 0.8 um above the 6.9 um grid, and the outline is now fixed in the flow's settings rather than computed:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um²)
   * - Die
     - 2,809.10
     - 1,769.84
     - 4,971,658
   * - Core (640 rows of 6,063 sites)
     - 2,788.98
     - 1,740.80
     - 4,855,056

Cells and macros fill 46.1% of this core at the floorplan. The utilization script holds the final layout, with taps, to at most 60%, which leaves room for the tree and the hold buffers on four routing layers. Any later RTL change needs a reason from a sign-off report, a review or a failing test, and its commit names that reason.
