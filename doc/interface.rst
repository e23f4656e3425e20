Pollucite-HBB interface
=======================

This document gives what is seen at the ports and in the registers of ``pollucite_hbb``, fully enough to verify the block from it. The host side is a HyperBus target as described in "HyperRAM: Using a HyperBus Memory Interface Chip", section "HyperRAM Memory", seen through a pad block that presents one 16-bit word per hb_ck edge. The memory side is a DFI 3.1 controller at 1:2 for a x16 DDR3 SDRAM.

Ports
-----

HyperBus pad block (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - hb_ck
     - in
     - 1
     -
     - host clock, 100 MHz fast, 50 MHz slow, kept running by the pad block between transactions
   * - hb_rst_n
     - in
     - 1
     - async
     - host-side reset, active low
   * - hb_cs_n
     - in
     - 1
     - hb_ck
     - chip select, active low
   * - hb_dq_in
     - in
     - 16
     - hb_ck
     - command-address and write data words
   * - hb_rwds_in
     - in
     - 2
     - hb_ck
     - write byte masks, 1 = byte not written; bit 0 masks dq[7:0], bit 1 dq[15:8]
   * - hb_dq_out
     - out
     - 16
     - hb_ck
     - read data word
   * - hb_dq_oe
     - out
     - 1
     - hb_ck
     - drive enable for hb_dq_out
   * - hb_rwds_out
     - out
     - 2
     - hb_ck
     - read strobe: 2'b10 = a read word in this cycle, 2'b00 in every cycle that carries no read word
   * - hb_rwds_oe
     - out
     - 1
     - hb_ck
     - drive enable for hb_rwds_out

Inputs are valid 4.0 ns (slow mode 8.0 ns) after hb_ck at the port, and outputs are due 4.5 ns (9.0 ns) before it.

DDR PHY (east)
~~~~~~~~~~~~~~

Every DFI signal except the two clock inputs and dfi_rst_n is on the core clock, which is dfi_fast in fast mode and dfi_slow in slow mode. Signals ending in _p0 and _p1 carry DFI phases 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - Port
     - Direction
     - Width
     - Meaning
   * - dfi_fast
     - in
     - 1
     - PHY clock, 12 ns (333 MT/s)
   * - dfi_slow
     - in
     - 1
     - PHY clock, 24 ns (167 MT/s)
   * - dfi_rst_n
     - in
     - 1
     - core reset, active low, asynchronous
   * - dfi_address_p0, _p1
     - out
     - 13 each
     - row address for ACT, column for RD and WR, A10 for PRE
   * - dfi_bank_p0, _p1
     - out
     - 3 each
     - bank
   * - dfi_ras_n, dfi_cas_n, dfi_we_n (_p0, _p1)
     - out
     - 1 each
     - command
   * - dfi_cs_n_p0, _p1
     - out
     - 1 each
     - chip select, 1 = NOP
   * - dfi_cke_p0, _p1
     - out
     - 1 each
     - clock enable
   * - dfi_odt_p0, _p1
     - out
     - 1 each
     - on-die termination
   * - dfi_reset_n_p0, _p1
     - out
     - 1 each
     - DRAM reset, high once the core is out of reset
   * - dfi_wrdata_en_p0, _p1
     - out
     - 1 each
     - write data valid
   * - dfi_wrdata_p0, _p1
     - out
     - 32 each
     - write data, two DRAM beats per phase
   * - dfi_wrdata_mask_p0, _p1
     - out
     - 4 each
     - write byte masks, 1 = byte masked
   * - dfi_rddata_en_p0, _p1
     - out
     - 1 each
     - read data enable
   * - dfi_rddata_p0, _p1
     - in
     - 32 each
     - read data
   * - dfi_rddata_valid_p0, _p1
     - in
     - 1 each
     - read data valid
   * - dfi_init_start
     - out
     - 1
     - initialization request with a new frequency
   * - dfi_init_complete
     - in
     - 1
     - PHY initialized
   * - dfi_frequency
     - out
     - 5
     - 0 = fast (dfi_fast), 1 = slow (dfi_slow)

DFI inputs arrive 6.0 ns (slow mode 12.0 ns) after the core clock at the port, and outputs are due 5.5 ns (11.0 ns) before it.

Register ring and scan (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 12 52

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ring_ck
     - in
     - 1
     -
     - ring clock, 20 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in
     - in
     - 1
     - ring_ck
     - serial data from the previous segment
   * - ring_shift
     - in
     - 1
     - ring_ck
     - shift the segment by one bit
   * - ring_update
     - in
     - 1
     - ring_ck
     - load configuration, capture status
   * - ring_out
     - out
     - 1
     - ring_ck
     - serial data to the next segment
   * - scan_ck
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - scan_mode
     - in
     - 1
     - static
     - selects scan_ck on every tree, forces the PHY enables of the core mux low
   * - scan_en
     - in
     - 1
     - scan_ck
     - shift enable, opens every root gate
   * - scan_in
     - in
     - 8
     - scan_ck
     - chain inputs: [5:0] core, [6] hb_ck, [7] ring_ck
   * - scan_out
     - out
     - 8
     - scan_ck
     - chain outputs, in the same order

Ring and scan pins have 22 ns each way. scan_out is tied low in the RTL and driven by the chains after scan insertion.

Address map and data layout
---------------------------

A host word is 16 bits and HA[25:0] is its word address, 128 MiB in all. The command-address word decodes as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - ca[47]
     - 1 = read, 0 = write
   * - ca[46]
     - 1 = register space, 0 = memory
   * - ca[45]
     - 1 = linear burst, 0 = wrapped burst
   * - ca[38:16]
     - HA[25:3]
   * - ca[2:0]
     - HA[2:0]
   * - ca[44:39], ca[15:3]
     - ignored in memory space

A line is 128 bytes, 64 host words or 16 core words of 64 bits, with line address HA[25:6]. The core word in a line is HA[5:2], the host word within a core word (lane) is HA[1:0], and the 16-byte sector (one BL8) is HA[5:3]. Lane l occupies data[16l+15:16l] of the core word. In the DRAM, the column is HA[9:0], the bank HA[12:10] and the row HA[25:13].

Registers
---------

HyperBus register space
~~~~~~~~~~~~~~~~~~~~~~~

The register address is RA = {ca[44:16], ca[2:0]}. Any other address reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 52

   * - Register
     - RA
     - Reset
     - Access
     - Fields
   * - ID0
     - 0x00000000
     - 0x1080
     - read only
     - [12:8] row address bits − 1 = 16, [7:4] column address bits − 1 = 8, [3:0] 0
   * - ID1
     - 0x00000001
     - 0x0100
     - read only
     - [15:8] revision 1, [3:0] device type 0 (HyperRAM compatible)
   * - CR0
     - 0x00000800
     - 0x8FEC
     - see fields
     - [15] 1 normal operation, [14:12] 0, [11:8] 0xF, [7:4] 0xE initial latency of 14 clocks, [3] 1 fixed latency, [2] 1 legacy wrapped bursts, all read only; [1:0] burst length, read-write: 00 = 128, 01 = 64, 10 = 16, 11 = 32 bytes
   * - CR1
     - 0x00000801
     - 0x0000
     - read only
     - [0] rate is slow, [1] rate change in progress, [2] write overflow (sticky), [3] DRAM ready, [15:4] 0

CR1 bits 0, 1 and 3 come from the core through synchronizers and follow it within three hb_ck cycles. Each bit has its own synchronizer, so two bits that change at the same core edge can be seen one cycle apart. A register read samples CR1 afresh in every cycle. Bit 0 gives the reported rate, which changes when bit 1 falls at the end of a rate change. Bit 2 is set in the hb_ck domain when a memory transaction is dropped at edge 1 because the command FIFO is full, or when a memory write starts while the last entry of the previous write still waits for room in the write data FIFO. It is not set while the link is in reset. It is cleared by hb_rst_n and while the ring's clear_overflow bit is 1. CR0[1:0] is written at edge 2 of a register write and applies to the next transaction. Register writes ignore the RWDS masks.

Ring segment
~~~~~~~~~~~~

The segment is eight bits long. With ring_shift = 1 it shifts one bit toward ring_out at every ring_ck edge (shift <= {ring_in, shift[7:1]}, ring_out = shift[0]). With ring_update = 1 and ring_shift = 0, configuration bits [3:0] are loaded from shift[3:0] and the status bits are captured into shift[7:4].

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 12 46

   * - Bit
     - Name
     - Reset
     - Access
     - Meaning
   * - 0
     - rate_slow
     - 0
     - config
     - requested rate, 1 = slow; also copied as the mux's boot rate after a core reset
   * - 1
     - clear_overflow
     - 0
     - config
     - clears the sticky write-overflow bit while 1
   * - 2
     - pd_enable
     - 1
     - config
     - lets the DRAM enter power-down after 16 idle core cycles
   * - 3
     - prefetch_enable
     - 1
     - config
     - next-line prefetch for linear reads
   * - 4
     - rate is slow
     - 0
     - status
     - the reported rate, as CR1 bit 0
   * - 5
     - rate change in progress
     - 0
     - status
     - the rate-change sequence is running
   * - 6
     - write overflow
     - 0
     - status
     - copy of the sticky bit in CR1
   * - 7
     - DRAM ready
     - 0
     - status
     - the PHY is initialized and the scheduler is running

The status bits reach the segment through synchronizers on ring_ck, so an update captures every change made at least three ring_ck cycles before it (bits 4, 5 and 7 come from the core, bit 6 from the sticky bit on hb_ck).

The core takes the configuration by a four-phase handshake with the ring domain after each core reset and whenever the ring has been updated. Its copy holds the values of an update within 1 us, including the case where the update meets a handover already under way and a second handover is needed. A rate that differs from the current one starts a rate change. If a change is already running, the core compares the rates again once it has ended.

HyperBus transactions
---------------------

Edges are rising edges of hb_ck, and cycle k is the interval after edge k, so a registered output set at edge k is seen in cycle k. hb_ck runs between transactions.

* A transaction starts at the first edge that samples hb_cs_n low after an edge that sampled it high. That edge samples CA[47:32], and the next two sample CA[31:16] and CA[15:0]. The edge that samples CA[15:0] is edge 0.
* The transaction ends at the first edge that samples hb_cs_n high. One such edge is the minimum high time. A transaction that ends at edge 0 or earlier takes no tag and issues no command, and hb_rwds_oe stays 1 up to the cycle of its ending edge.
* Every memory transaction takes a new two-bit tag at edge 0.
* hb_rst_n and dfi_rst_n each reset the link. After either rises, the host keeps hb_cs_n high for the first two hb_ck edges, and the third edge may start a transaction. The front end needs at least one edge with chip select high after the link reset is released before it sees a new start. The host cannot see dfi_rst_n coming, so a transaction that is under way at that point is simply ended by the host, and the rule applies from the release.

In the tests, the first cycle after a reset is the third rising edge after its release: on hb_ck for hb_rst_n and dfi_rst_n, and on ring_ck for ring_rst_n, where the ring may shift or update.

Memory read. hb_rwds_oe is 1 from cycle −2 to the cycle of the edge that samples hb_cs_n high, and 0 from the cycle after. hb_dq_oe is 1 from cycle 14 to the same end. In every cycle from 14 on, either hb_rwds_out = 2'b10 and hb_dq_out carries the next word of the burst, or hb_rwds_out = 2'b00 and no word is sent. No word is sent in the cycle of the edge that samples hb_cs_n high. On a hit the first word is in cycle 14 and each later word follows in the next cycle with no gap. On a miss the strobe is held until the line arrives. hb_dq_out matters only when hb_rwds_out = 2'b10, but it resets to 0 and is never unknown. Words start at HA. A wrapped burst wraps within the aligned block of the CR0 burst length and repeats until chip select rises, and a linear burst runs on through the following lines. A linear burst that runs into a resident line goes on with no gap, because the core looks up the next line in the same cycle in which it reads the last word of the current one.

Memory write. hb_rwds_oe is 1 in cycles −2 to 0 and then 0, and hb_dq_oe stays 0. Data words are sampled at edges 14, 15 and on while hb_cs_n is sampled low, word i at address HA + i (wrapped as for reads), with hb_rwds_in as byte masks. Writes from the host land in memory in the order they were issued. A write with no data words writes nothing. The last part of a write is never dropped: if the write data FIFO is full it waits, and a memory write that starts meanwhile is dropped and sets CR1 bit 2, while reads go ahead.

Register read. As a memory read, but every word from cycle 14 on, with no gaps, is the value of the addressed register. Register write. hb_rwds_oe is 1 in cycles −2 to 0, as for a memory write. The word sampled at edge 1 is written, as the reference describes for configuration writes without latency ("HyperRAM: Using a HyperBus Memory Interface Chip", section "HyperRAM Memory"), and later words are ignored.

DFI behaviour
-------------

The block issues at most one DRAM command per core cycle, always on phase 0. Phase 1 is a NOP: dfi_cs_n_p1, dfi_ras_n_p1, dfi_cas_n_p1 and dfi_we_n_p1 are 1, and dfi_address_p1 and dfi_bank_p1 are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 50

   * - Command
     - ras_n
     - cas_n
     - we_n
     - Address
   * - ACT
     - 0
     - 1
     - 1
     - row
   * - RD
     - 1
     - 0
     - 1
     - column, A10 = 0
   * - WR
     - 1
     - 0
     - 0
     - column, A10 = 0
   * - PRE one bank
     - 0
     - 1
     - 0
     - A10 = 0
   * - PRE all
     - 0
     - 1
     - 0
     - A10 = 1
   * - REF
     - 0
     - 0
     - 1
     -
   * - NOP
     - cs_n = 1
     -
     -
     -

For a WR in cycle N, dfi_wrdata_en_p0 and _p1 are 1 in cycles N+2 (even core word of the BL8) and N+3 (odd word), with tphy_wrdata = 0, and dfi_odt_p0 and _p1 are 1 from cycle N to N+3, and 0 in every cycle that no WR covers. A core word maps to phase 0 as data[31:0] (beat 0 in [15:0], beat 1 in [31:16]) and to phase 1 as data[63:32]. The masks are the inverted byte enables, mask_p0 = ~be[3:0] and mask_p1 = ~be[7:4]. For an RD in cycle N, dfi_rddata_en_p0 and _p1 are 1 in cycles N+2 and N+3. The PHY must return both phases valid together, in order, 1 to 8 cycles after dfi_rddata_en. RD and WR can follow each other every two core cycles, so the eight reads of a fill go out back to back and their data spans exactly 16 core cycles.

dfi_reset_n is 1 once the core is out of reset. dfi_cke stays 0 until dfi_init_complete is first seen at 1, and it is 0 in power-down and self-refresh. After a core reset the scheduler issues no command until dfi_init_complete is 1.

A frequency change follows DFI 3.1. The DRAM is put into self-refresh, then dfi_init_start rises with the new dfi_frequency. The block swaps its clock only after dfi_init_complete has fallen, lowers dfi_init_start 16 cycles after the new clock is running, and leaves self-refresh only after dfi_init_complete has risen again. The PHY must complete its initialization within 4.5 us of dfi_init_start rising.

DRAM timing
~~~~~~~~~~~

All figures are in core cycles, one core cycle being two DRAM clocks, and are the same at both rates except tREFI. The spacing assumes DLL-off mode with CL = CWL = 6 DRAM clocks at both rates. The fast rate's 6 ns clock is beyond the 8 ns limit for DLL-off mode in the JEDEC "DDR3 SDRAM Standard" (section "DLL-off Mode"), so the DRAM must be rated for it. tWR and tWTR are given as that standard counts them, from the end of the write burst, and the two rows after them give the spacing that the block issues. Commands go out on phase 0, so each spacing is rounded up to whole core cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Core cycles
     - Note
   * - tRCD
     - 2
     -
   * - tRP
     - 2
     -
   * - tRAS
     - 4
     -
   * - tRC
     - 6
     -
   * - tRRD
     - 2
     -
   * - tFAW
     - 5
     -
   * - tCCD
     - 2
     -
   * - tWR
     -
     - 15 ns
   * - tWTR
     -
     - 4 DRAM clocks or 7.5 ns, whichever is longer
   * - WR to PRE of the same bank
     - 7
     - from the WR, CWL + 4 + tWR = 13 DRAM clocks at 6 ns and 12 at 12 ns
   * - WR to RD of any bank
     - 7
     - from the WR, CWL + 4 + tWTR = 14 DRAM clocks at both rates
   * - tRTP
     - 2
     -
   * - tRFC
     - 10
     -
   * - tXP
     - 2
     -
   * - tCKE
     - 2
     -
   * - tXS
     - 256
     -
   * - tREFI
     - 650 fast, 325 slow
     - a refresh may be postponed by at most one interval, and intervals count from each time the DRAM becomes ready, after its initialization and after each self-refresh exit once tXS has passed

A refresh precharges all banks, issues REF and waits tRFC. Power-down is entered after 16 idle cycles with pd_enable set, by precharging all banks and lowering CKE, and left with tXP on any new work or refresh. Self-refresh is used only for a rate change. One REF is owed after each self-refresh exit. It goes out with the next periodic REF or, at the latest, just before the next self-refresh entry.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address or resource. Where the order is free, it says so.

Read after write to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands are dispatched in host order, and a write's command leaves the command FIFO only after its last data entry has entered the write-combining buffer. A read therefore always sees every earlier write. A write entry accepted by the write-combining buffer invalidates the same line in the prefetch buffer one cycle later, and a lookup of that line in the cycle between counts as a miss:

* a resident line with no fill is released, so the next read of it misses;
* a line whose fill has not been requested yet is released and its fill is cancelled;
* a line whose fill is in flight is marked stale, its words are still written but set no valid bit, and it is released when the fill ends.

A fill of a line starts only after the write-combining buffer reports that the line has no dirty sector, that the drain register holds none of its sectors and that no entry for the line waits in its entry register. That report comes one cycle after the request at the earliest. The scheduler executes its queue in order, so every drain of the line is written to the DRAM before the fill reads it. For example, with line L+1 being prefetched behind a refresh, a host write of two bytes into L+1 marks that fill stale. A later read of L+1 misses, waits for the stale fill to end, has the two bytes drained, and then fills L+1 with them.

Write to a line being filled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write is never delayed by the fill. It goes into the write-combining buffer, and the fill becomes stale as above. Two writes to the same sector merge their byte masks, and the later data wins byte by byte. A write that reaches a sector after its drain read sets it dirty again, and it is drained again later.

Read of a line being filled
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read that finds its line allocated and not stale uses it. This includes a line whose miss was looked up in the cycle before and which has not yet taken its victim, so a line is never filled twice. A read of the line being replaced by that miss misses. The words stream as their sectors become valid, and a sector becomes valid only when both of its words are in the macros. The critical sector of a demand fill arrives first. A hit whose sector is already valid still gives its first word in cycle 14, even when a fill word takes the bank for a cycle. Only one fill is in flight, a demand fill goes before a queued prefetch, and a next-line prefetch (linear reads, prefetch_enable set) starts after the demand fill.

Short reads back to back
~~~~~~~~~~~~~~~~~~~~~~~~

A read stops streaming when the next command reaches the core or when the host has been idle for 8 hb_ck clocks, whichever is first. A new read does not wait for the old one: it starts in the cycle its command reaches the core and replaces the stream at once. The old stream issues no macro read in that cycle, and words already on their way are still pushed into the read-return FIFO with the old tag. The front end discards every entry whose tag differs from the current transaction's, one per hb_ck cycle while its clock runs, so no word of an earlier read is ever sent. For example, a one-word read followed after one clock of chip select high by a read of another line returns the second line's words from cycle 14.

Rate change under traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

Before asking for slow, the host must already run hb_ck at 50 MHz. It may return to 100 MHz only once two consecutive words of a CR1 read, taken at least 1 us after its last ring update, both show bit 0 fast and bit 1 clear. The wait covers a request for slow that the host reversed before the core took it, and the second word covers the cycle in which the two bits can disagree. CR1 bit 1 is 1 from the request until the new rate is reported. During the change, reads that hit are served, reads that miss hold the strobe until the DRAM is back, and writes are accepted while the write-combining buffer has a free line. From the request until CR1 bit 1 falls the host may write to at most 32 lines that are not dirty in the buffer when written, with a PHY that initializes within 4.5 us. A line drained during the change is clean again, so a later write to it counts. A transaction refused for a full FIFO, as described under the registers, is dropped whole and sets the sticky write-overflow bit. The core clock never shows a high or low phase shorter than 6 ns during the change.

Refresh and idle
~~~~~~~~~~~~~~~~

Refresh runs at tREFI whether or not the host is active. A refresh request opens the scheduler's clock branch by itself, so the DRAM is refreshed while the rest of the core is gated. With hb_cs_n high, the core closes every gated branch once its work is done, and the DRAM enters power-down 16 cycles later when pd_enable is set. The first transaction after an idle period opens the core branches through the host activity flag and is served with the normal latency.

Resets
~~~~~~

No port accepts a transfer while the logic behind it is in reset. Each reset pin must stay low for at least 200 ns. It resets the logic of its own domain at once. hb_rst_n and dfi_rst_n also reset the link, each on the far side through a synchronizer, as the rows below give.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Outcome
   * - hb_rst_n
     - The front end and its registers are reset at once (CR0 back to 0x8FEC, overflow bit cleared), and so are the hb_ck sides of the three FIFOs. The core sides are emptied within two core cycles, even while the core branches are gated. Until then the core may still take write entries, and then it ends the transaction in progress, stops a read and drops the rest. Write entries still waiting in the write data FIFO are lost, so the writes just before the reset may land in part, always as a prefix in host order. A fill already requested completes and installs its line, and dirty lines stay in the write-combining buffer and drain later.
   * - dfi_rst_n
     - Every core unit, the mux and the core side of the link are reset at once, and the hb_ck side of the link within two hb_ck cycles. Both buffers lose their contents and the DRAM contents are undefined. While the link is in reset the front end answers register transactions, returns no word for a memory read (strobe held from cycle 14) and discards memory writes. After the reset the mux starts on a copy of the ring's rate bit taken as it boots, dfi_frequency and CR1 bit 0 give the same rate, the configuration is copied again from the ring, and the scheduler waits for dfi_init_complete before its first command. CR1 bit 3 is 0 until then.
   * - ring_rst_n
     - The ring registers are reset. The core keeps its copy of the configuration until the next update. A ring reset less than 1 us after an update or after the end of a core reset can meet a handover, and it then leaves the core with its old copy, the ring's values from before the reset or the ring's reset values. The next update is taken as usual.

The first access after any reset ends is served normally: a transaction may start at the third edge after hb_rst_n or dfi_rst_n rises, and a memory access after dfi_rst_n is served once the DRAM is ready (a read before then holds the strobe until the DRAM is ready).

hb_ck between transactions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference lets a host stop the clock at the end of a transaction ("HyperRAM: Using a HyperBus Memory Interface Chip", section "HyperRAM Memory"). This block needs hb_ck to keep running, because it recognizes the end of a transaction at the edge that samples hb_cs_n high and finishes its work in the three edges after. The pad block keeps hb_ck running between transactions, and the minimum chip-select high time is one edge.

Free order
~~~~~~~~~~

The order in which dirty sectors of different lines are drained, the time at which a next-line prefetch runs and the position of refreshes among requests are left to the block. None of them is visible in the data the host reads.

Prefetch lines are replaced round robin, so misses to PREFETCH_LINES different lines in a row (48 as built) leave all of them resident, provided no prefetch or write comes between and each read lasts until its first word. A read that ends before its first word can lose its queued fill to the next miss, which then frees its line.
