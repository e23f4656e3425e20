r01_place: first full-size placement
====================================

The first synthesis of the whole RTL (64 prefetch lines) gave 32,558 cells with the
seven macros and 343,372 um2 of standard cells. The floorplan sized the core from
it at 46% utilization and 1.6:1, giving a die of 2812.32 by 1769.84 um, and the
placement held 39,678 cells (9,147 buffers) at 48.6% utilization.

Placed timing missed badly in fast mode, and in slow mode by exactly the same
figures on another set of paths::

    mode fast   wns -6.82   tns -12148
    mode slow   wns -4.99   tns -11586
    Startpoint: u_pb.u_fill.fill_req_line[5]   Endpoint: u_wcb.u_data.drain_addr[14]
      ... 10 x sky130_fd_sc_hd__nor2_1 ...     data arrival 17.764, required 10.943
    Startpoint: u_wdat_fifo.storage[10][88]    Endpoint: u_wcb.u_tags.dirty[183]   slack -4.992

The slow-mode misses were all crossing paths under the 10 ns bound: the command and
write FIFOs' storage words (written on hb_ck) ran through the head mux into the
64-entry prefetch compare and its tag write enables, and into the write-combining
buffer's 32-entry compare. The fast-mode worst path was the write-combining
buffer's flush compare feeding a ripple chain of ten NOR2 in a round-robin pick
and then the drain-address select, all in one cycle.

Fix (RTL, commit 068354b): the command and write FIFOs give a registered head,
loaded at every reader edge with the entry after that edge's pop, which costs no
cycle because an entry is written at least one reader edge before its pointer is
seen. A prefetch miss takes its victim one cycle after the lookup from registered
copies, so the hit path keeps its stages. The write-combining buffer registers
the flush compare, builds its picks as trees two cycles ahead, and writes an
entry the cycle after its registered lookup, at the same write and drain rate.
The result is run r02_place.

Not checked in this run: the clock tree, routing and anything after them.
