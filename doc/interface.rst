Dalimarsh-VENC interface
========================

This document specifies what you see at the pins of ``venc_chip`` and in its
register ring, fully enough to verify the chip from its ports. Timing is at
the pad pins. The algorithm behind the output stream is in :doc:`plan`.

Ports
-----

=================  =====  =========  ==============================================================
Port               Dir    Clock      Function
=================  =====  =========  ==============================================================
vid_clk            in                Forwarded video clock, 74.25 MHz
vid_data[19:0]     in     vid_clk    Video words, luma in 19:10, chroma in 9:0, input delay 6.0 ns
core_clk           in                Core clock, 115 MHz
sys_clk            in                System clock from the board, 37.125 MHz
out_data[7:0]      out    sys_clk    Sync-block bytes, 12 ns clock-to-out into 10 pF
out_valid          out    sys_clk    out_data holds a byte
ring_in            in     sys_clk    Ring data, 13.5 ns setup and 2 ns hold at the pin
ring_en            in     sys_clk    Ring shift enable, timed as ring_in
ring_out           out    sys_clk    Ring data, timed as out_data
rst_n              in     async      Chip reset, low for at least 100 ns
test_mode          in                1 in scan shift and capture, resets nothing while rst_n is high
scan_en            in                1 in scan shift
scan_in[4:0]       in     (shift)    Scan chain inputs, chains 0 to 2 core, 3 video, 4 system
scan_out[4:0]      out    (shift)    Scan chain outputs, low while scan_en is low
=================  =====  =========  ==============================================================

The chip has 48 signal pads and 32 supply pads, 20 on each side. Video data
uses the west edge (vid_data[11:0]) and the west end of the north edge
(vid_data[19:12]). The output bus and the ring use the east edge. Clocks,
reset and test use the south edge, with vid_clk at its west end, core_clk in
the middle and sys_clk at its east end.

Output stream
-------------

A byte is transferred on every rising sys_clk edge with out_valid high. Each
segment goes out as five sync blocks of 95 bytes in order. Idle cycles may
fall anywhere, also inside a sync block. The bytes of one segment span at most
520 system cycles on the bus.

=========  ==============================================================
Byte       Content
=========  ==============================================================
0          B5 (sync)
1          4A (sync)
2          ID0: F in bit 7, band number within the field in bits 6:0
3          ID1: segment (0 to 11) in bits 7:4, sync block (0 to 4) in 3:1, other bits 0
4          ID2: quantizer step index (0 to NUM_CAND - 1) in bits 4:0, other bits 0
5 to 94    Five areas of 18 bytes, area *j* in bytes 5 + 18j to 22 + 18j
=========  ==============================================================

Area *j* of sync block *i* belongs to block a = 5i + j of the segment (block
*j* of macroblock *i*, in the order Y0, Y1, Y2, Cb, Cr). Bits fill each byte
from bit 7 down. Every area holds 144 bits.

Let L\ :sub:`a` be the length in bits of block *a*'s code. The area of block
*a* first receives min(L\ :sub:`a`, 144) bits of that code. The remaining
L\ :sub:`a` - 144 bits of every longer block form the overflow stream, in
block order. The overflow stream then fills the unused bits of the areas in
area order 0 to 24, each area's unused bits taken from where its own code
ends. Bits left after the overflow stream runs out are 0. The five sync
blocks carry the same ID0 and ID2.

A core reset completes the sync block in progress. At most two more bytes of
it follow the write edge, and the rest is 00. rst_n cuts the sync block in
progress.

Register ring
-------------

The ring is one shift register of 96 bits through nodes in the units, clocked
by sys_clk. Bit R[0] is the bit nearest ring_out.

ring_in and ring_en are registered at the pins, so the ring acts one cycle
after the edge that samples them.

* While ring_en is low, every node loads its capture value on each rising
  edge: read-write fields capture their current value, read-only fields the
  status, and write-only fields read 0.
* While ring_en is high, the ring shifts one place towards ring_out on each
  rising edge: ring_in enters R[95] and ring_out shows R[0], through an output
  register.
* On the second rising edge that samples ring_en low after a frame, the
  frame's content is written if the key field holds A5 and the update bit is
  1. Resets and other effects of the write start at that edge.

A frame is therefore 96 rising edges that sample ring_en high. The first bit
that you shift in ends in R[0]. R[k] is on ring_out from the (k+1)-th edge
that samples ring_en high until the next edge, so you read the frame's bits in
order while you shift the new ones in. A frame with another length writes
garbage only if its key and update bits happen to land on A5 and 1. Two frames
are always at least 98 cycles apart, so a configuration write can meet a busy
hand-over only when core_clk is slow or stopped.

=========  ============  ============  =====  ======================================================
Bits       Node          Field         Type   Meaning, reset value
=========  ============  ============  =====  ======================================================
7:0        u_ring        key           W      A5 to write, reads 00
8          u_ring        update        W      1 to write the frame, reads 0
9          u_ring        core_reset    RW     Hold the core in reset, 0
10         u_ring        vid_reset     RW     Hold the video domain in reset, 0
11         u_ring        bist_start    W      1 to start memory BIST, reads 0
12         u_ring        cfg_busy      R      Configuration hand-over in progress
13         u_ring        cfg_rejected  RW1C   Sticky, a configuration write came while busy, 0
15:14      u_ring        (zero)        R      0
16         u_vid_rx      locked        R      Line lock held
17         u_vid_rx      code_error    R      Sticky, a timing code was missing, invalid or misplaced
18         u_vid_rx      overflow      R      Sticky, the video FIFO overflowed
19         u_vid_rx      field         R      F of the last active line
23:20      u_vid_rx      (zero)        R      0
24         u_band_store  band_drop     R      Sticky, a band was dropped
31:25      u_band_store  (zero)        R      0
36:32      u_rate_est    min_step      RW     Finest candidate allowed, 0
37         u_rate_est    class_enable  RW     Use the activity classes, 1
39:38      u_rate_est    (zero)        R      0
55:40      u_packer      segments      R      Segments packed since the core reset, held snapshot
60:56      u_packer      last_step     R      Step of the last segment packed, held snapshot
61         u_packer      overrun       R      Sticky, a segment was dropped for want of a half
63:62      u_packer      (zero)        R      0
79:64      u_sb_fmt      sync_blocks   R      Sync blocks sent since the core reset, cleared on the first edge after the write edge that sets core_reset and held at 0 while it is set, wraps
92:80      u_mbist       fail          R      Fail bit of each macro, see below
93         u_mbist       fail_b        R      Port B of ofifo failed
94         u_mbist       done          R      The last BIST run has ended (both parts), 0 after a run cut short
95         u_mbist       refused       R      Sticky, bist_start came while not allowed
=========  ============  ============  =====  ======================================================

The fail bits are in the order bs_a0 to bs_a4 (bits 80 to 84), bs_b0 to bs_b4
(85 to 89), cb0, cb1 (90, 91) and port A of ofifo (92). They are valid while
done is 1, and clear when a new BIST run starts.

Sticky bits clear when their domain is reset: code_error and overflow by the
video domain's reset, band_drop, overrun and the snapshot by the core's,
cfg_rejected by rst_n or by writing 1. The video bits reach the ring through
two-stage synchronizers, so they show about three sys_clk cycles late.

A write frame (key A5, update 1) does the following on its last edge.

* core_reset, vid_reset and bist_start take effect at once. A frame that sets
  core_reset is accepted even while cfg_busy is set. A bist_start in the same
  frame as the core_reset that allows it can be refused while the formatter
  completes its sync block, so set core_reset in an earlier frame.
* min_step and class_enable load into the shadow, unless cfg_busy is set, in
  which case they keep their old value and cfg_rejected is set. An accepted
  write while the core is out of reset starts the hand-over and sets cfg_busy.
* While core_reset is set, configuration writes are always accepted and the
  core loads them when it leaves reset.

The fail bits read 0 until done is set, and refused stays set until rst_n.
refused is set on the fourth core_clk edge after the write edge, and done on
the fifth core_clk edge after port B's part of the run ends. Either reaches the
ring node on the third sys_clk edge after that, so a read frame that starts
later shows it. A release of core_reset during a run cuts it short and leaves
done at 0, so the fail bits and fail_b read 0 until a later run ends.
If one frame both causes a rejection and writes 1 to cfg_rejected, the bit
stays set. The segments and last_step fields are snapshots taken when the core
acknowledges a hand-over. To read them fresh, write the configuration back
unchanged and wait for cfg_busy to clear. They read as zero while cfg_busy is
set and until the first hand-over after a core reset.

Output FIFO halves
------------------

The packer fills one 128-word half of the output FIFO for each segment. Half
*h* takes addresses 128h to 128h + 127.

=========  ==============================================================
Word       Content
=========  ==============================================================
0 to 112   Code stream of the segment, bit *k* in word k div 32 at bit 31 - (k mod 32), bits after the end 0
113 + i    L\ :sub:`2i` in bits 27:16 and L\ :sub:`2i+1` in bits 11:0, i = 0 to 11, other bits 0
125        L\ :sub:`24` in bits 27:16, other bits 0
126        F in bit 31, band in 30:24, segment in 23:20, step in 19:15, other bits 0
127        Not written
=========  ==============================================================

Contention
----------

==========================================  ==================================================================
Requests that meet                          Outcome
==========================================  ==================================================================
Band writer and block former on a band      They never share a band. A band still held by the block former is
                                            not written, the new band is dropped and band_drop is set.
Coefficient buffer write and read           They never share a macro: a segment is written into one while the
                                            one before is read from the other, 1,650 cycles apart.
Packer and formatter on a half              A half belongs to one side at a time through the toggles. A
                                            segment that finds its half held is dropped and overrun is set.
Ring write and encoding                     The shadow changes only when not busy, and a write while busy is
                                            rejected. The working registers load at the first active line of a
                                            field, whatever the encoder still holds. A field is encoded with
                                            one configuration when the field before has been encoded by then,
                                            which 12 lines of vertical blanking ensure at 115 MHz (:doc:`plan`,
                                            Configuration hand-over). With 1 to 3 lines, segments of the last
                                            band still in the encoder take the new min_step and class_enable,
                                            even between two blocks of one segment, and each stays a valid
                                            code with its own step in ID2.
Ring write and core reset in one frame      Both take effect. The core loads the new shadow when it leaves
                                            reset.
BIST and function                           BIST runs only while core_reset is set and the formatter is idle.
                                            A bist_start at any other time is refused, and a release of
                                            core_reset ends a run in progress. While BIST runs, the
                                            functional ports of the macros are idle and the bus shows nothing.
Two BIST starts                             A bist_start while a run is in progress is ignored.
vid_reset and core_reset together           Each domain is reset, and the FIFO is empty on both sides when the
                                            later of the two ends.
==========================================  ==================================================================
