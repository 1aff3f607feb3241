Dalimarsh-VENC design plan
==========================

Dalimarsh-VENC is an intra-frame encoder for 1080-line interlaced 4:2:2 video.
It takes 20-bit words at 74.25 MHz with a forwarded clock, transforms each
field in 8x8 blocks, picks one quantizer step for each segment of five
macroblocks so that the segment fits a fixed length, and sends fixed-length
sync blocks on an 8-bit bus at 37.125 MHz. The chip is built in IHP SG13G2 as
one flat level, ``venc_chip``, which holds the 80-pad ring, the 13 SRAM macros
and the core logic ``venc_core``.

This document is the specification. The ports, the register ring, the
sync-block format and the outcome of every contention are in
:doc:`interface`, the floorplan and power grid in :doc:`floorplan`, and the
review findings in :doc:`design_review`. The reference model in ``model/``
follows this document bit for bit.

Rates and budgets
-----------------

A field has 540 active lines of 1920 luma and 2 x 960 chroma samples in a
2200-word line. The prefilter gives 1440 luma and 2 x 480 chroma samples a
line. A band is eight lines of one field, so a field has 67 full bands and one
band of four lines. A macroblock covers 24 x 8 luma samples (three luma
blocks, one Cb and one Cr block), so a band has 60 macroblocks and 12 segments
of five macroblocks, and a segment has 25 blocks or 1,600 coefficients.

========================================  ==================  =========================================
Figure                                    Value               Derivation
========================================  ==================  =========================================
Segments a field                          816                 68 bands x 12
Core period                               8.6957 ns           115 MHz at the slow corner
Core cycles a segment                     1,650               1,600 samples and a gap of 50 cycles
Core load at full field rate              72%                 816 x 1,700 x 60 / 115 MHz (upper bound)
Band period                               237.0 us            8 x 2200 / 74.25 MHz, 27,260 core cycles
Encode time of one band                   172.2 us            12 x 1,650 core cycles
Sync block                                95 bytes            2 sync, 3 ID, 90 data
Segment on the bus                        475 bytes, 12.8 us  5 sync blocks at 37.125 MB/s
Segment code budget                       3,600 bits          5 x 90 x 8
Segment spacing on the bus                533 system cycles   1,650 core cycles
Formatter time a segment                  520 system cycles   475 bytes, spill reads and the hand-over
Estimator tail                            9 core cycles       last coefficient in to first quantized out
========================================  ==================  =========================================

Within a band the segments follow each other every 1,650 core cycles, so the
output side is budgeted against that spacing and not against the band period.
The packer needs a half again two segments after it filled it, 1,700 core
cycles or 549 system cycles after handing it over. The formatter releases a
half within 520 system cycles of seeing it ready, which leaves 29 cycles for
the two synchronizers, so the packer always finds the next half free. Typical
segments take 482 to 493 cycles. The bound is not 505, because with one read
port a segment of one short block followed by 24 blocks just over 144 bits
long needs about 39 word reads before the fifth data byte of its first area
(510 cycles were seen with that pattern). Nothing in the pipeline applies back-pressure. Every
stage takes one coefficient per core cycle, so the throughput does not depend
on the number of candidates.

The 512x64 macro reads in 6.4 to 6.6 ns from its clock at the slow corner,
which leaves about 1.4 ns of the 8.70 ns period after derate, uncertainty and
setup. Every macro's DOUT therefore drives one capture register placed in the
macro's pin channel, and the macro's clock pin must not arrive later than that
register's.

Pipeline
--------

========================  ==========  ==============================================================
Instance                  Clock       Function
========================  ==========  ==============================================================
``u_vid_rx``              vid_clk     Input registers, timing-code decode and line lock, markers
``u_vid_fifo``            both        16-entry asynchronous FIFO with Gray pointers
``u_prefilter``           core_clk    Decimation, rounding and packing of eight samples a word
``u_band_store``          core_clk    Band writer, ten 512x64 macros, row-by-row read chain
``u_block_former``        core_clk    Segment order and one sample a cycle in block order
``u_dct``                 core_clk    8x8 DCT, zig-zag order, activity class
``u_coef_buf``            core_clk    Two 512x64 macros as segment ping-pong
``u_rate_est``            core_clk    NUM_CAND candidate pipelines and the step selection
``u_quant``               core_clk    The chosen step applied to the buffered segment
``u_vlc``                 core_clk    Run-length and variable-length coding
``u_packer``              core_clk    Code words and block lengths into one output FIFO half
``u_out_fifo``            both        Two-port 256x32 macro as two 128-word halves
``u_sb_fmt``              sys_clk     Sync blocks with spill, output bus
``u_ring``                sys_clk     Register ring control, configuration and status nodes
``u_mbist``               core_clk    March test of the twelve single-port macros and port A
``u_mbist_b``             sys_clk     March test of port B of the output FIFO
========================  ==========  ==============================================================

Video input
~~~~~~~~~~~

A video word carries luma in bits 19:10 and chroma in bits 9:0. Chroma
alternates Cb and Cr, so in the active word *j* of a line the chroma is
Cb\ :sub:`j/2` for even *j* and Cr\ :sub:`(j-1)/2` for odd *j*. A line is 2200
words long. The 1920 active words (positions 0 to 1919) are followed by the
EAV code at positions 1920 to 1923 and preceded by the SAV code at positions
2196 to 2199 of the line before. A timing code is 3FF, 000, 000, XYZ on the
luma channel, where XYZ holds 1, F, V, H, P3, P2, P1, P0, 0, 0 from bit 9 down
(P3 = V xor H, P2 = F xor H, P1 = F xor V, P0 = F xor V xor H). Only the luma
channel is decoded. A code whose protection bits do not match is invalid.

``u_vid_rx`` keeps a word counter locked to the timing codes.

* Unlocked, the first valid EAV (H = 1) sets the counter so that the EAV's
  first word is position 1920, and the receiver is locked.
* Locked, it expects an EAV at 1920 and an SAV (H = 0) at 2196. A valid code
  in its place takes the F and V bits from the code. A missing or invalid code
  is replaced by the predicted one with the last F and V, and counts as a code
  error. A code at any other position is ignored and counts as a code error.
  After eight expected codes in a row are missing or invalid, lock is lost.
* An SAV with V = 0 makes the next 1920 words an active line. The receiver
  writes every one of them into the video FIFO, so a line always has exactly
  1920 words. An active line is the first of its field when the SAV before it
  had V = 1 or another F.
* The field ends at the first SAV with V = 1 after an active line, at an SAV
  whose F differs from the field's, or when lock is lost. The receiver then
  writes an end-of-field marker.

A code is valid when the luma words are exactly 3FF, 000, 000, bit 9 of XYZ
is 1 and the protection bits match (bits 1:0 are not checked). An expected code
whose H bit is wrong counts as missing. The last F and V are those of the most
recent valid expected code, EAV or SAV, or of the EAV that locked the receiver.
The miss count restarts at every valid
expected code, and a code at another position leaves it unchanged. The eighth
miss loses lock at that code, which starts no line. The receiver relocks at any
valid EAV. On locking it takes the F and V of the locking EAV as the last F and
V and as those of the previous SAV. So when it locks on the EAV of the last
blanking line (V = 1) and the next SAV has V = 0, that line starts a field,
after a vid_reset, a rst_n or a loss of lock alike, and the field is encoded
whole and exactly. A missing SAV is predicted with the last F and V, so a field
whose first SAV is lost starts one line late, and a lost SAV at the end of a
field adds one line of blanking as video.

A lost or false code therefore costs nothing while lock holds. After a reset,
a loss of lock, an overflow or a core reset, nothing is written until the first
active line of a later field. A full video FIFO drops the rest of the field and
sets the sticky overflow bit, and the end-of-field marker is written as soon as
the FIFO has room. The line cut by the overflow counts as written, so its band
goes out with the words after the cut undefined. An overflow needs a core clock
far below the rated one.

The video FIFO word is 23 bits: the field bit F in bit 22, a kind in bits
21:20 and the video word in bits 19:0.

======  ===========================================================
Kind    Meaning
======  ===========================================================
0       Active word
1       First active word of a line
2       First active word of the first line of a field
3       End of field, video bits zero
======  ===========================================================

Prefilter
~~~~~~~~~

Each group of four active words (*j* = 4g to 4g+3) gives three luma samples,
one Cb sample and one Cr sample. With 10-bit inputs Y and C and a clip at 255:

* Y'\ :sub:`3g` = min(255, (3 Y\ :sub:`4g` + Y\ :sub:`4g+1` + 8) >> 4)
* Y'\ :sub:`3g+1` = min(255, (Y\ :sub:`4g+1` + Y\ :sub:`4g+2` + 4) >> 3)
* Y'\ :sub:`3g+2` = min(255, (Y\ :sub:`4g+2` + 3 Y\ :sub:`4g+3` + 8) >> 4)
* Cb'\ :sub:`g` = min(255, (C\ :sub:`4g` + C\ :sub:`4g+2` + 4) >> 3)
* Cr'\ :sub:`g` = min(255, (C\ :sub:`4g+1` + C\ :sub:`4g+3` + 4) >> 3)

Eight samples of one component form a 64-bit word, the first sample in bits
7:0. A line gives 180 luma words and 60 words of each chroma component, 300
words in all. Luma word *w* holds Y'\ :sub:`8w` to Y'\ :sub:`8w+7`.

Band store
~~~~~~~~~~

The band store holds two bands, A in macros ``bs_a0`` to ``bs_a4`` and B in
``bs_b0`` to ``bs_b4``. Macro *f* of a band holds the fifth *f* of the band,
macroblocks 12f to 12f+11. Inside a macro, line *y* of block *b* of local
macroblock *m* is at address 40m + 8b + y, where blocks 0 to 2 are luma from
left to right, block 3 is Cb and block 4 is Cr. Luma word *w* of a line
belongs to macroblock w div 3 and block w mod 3, and chroma word *w* to
macroblock *w*.

The band writer fills the bands alternately, starting with A after a reset.
Band numbers restart at 0 at the first line of every field, and an
end-of-field marker with no line written in the band in progress does nothing. It
restarts the word count at every line marker and drops words past the 300th
of a line. A band is complete when the last word of its eighth line is
written, or at an end-of-field marker with one to seven lines written, and is
then handed to the block former with its line count, its band number within
the field and the field bit F. A band with fewer than eight lines is read with
its last line repeated. The band writer never writes into a band that the
block former still holds: the band is dropped and the sticky band-drop bit is
set (with 1080i timing this needs a core clock below about 87 MHz, while with
a few lines of vertical blanking a band can be dropped at 115 MHz). Fields of
any number of lines and any blanking are accepted. A dropped band does not
advance the alternation, so the next band tries the same buffer, while band
numbers keep counting. A vid_reset or a core_reset
drops the band in progress.

The block former reads one 64-bit word at a time (rd_en, rd_fifth, rd_addr),
and the word appears on rd_data eight core cycles after rd_en and is held
until the next word arrives. The read runs through a chain with one stage a
row of macros. A read of fifth *f* is delayed *f* cycles before it reaches
macro *f*, and its word then passes the chain stages *f* to 4. Every read
therefore takes the same time, and only one 64-bit word crosses each row of
macros on its way to the block former. The block former releases a band four
cycles after its last read, once the delayed read of fifth 4 has been made.

Block former
~~~~~~~~~~~~

Segment *s* (0 to 11) of a band takes one macroblock from each fifth: from
fifth *i* the local macroblock (s + 5i) mod 12. It sends the five macroblocks
in the order of *i*, each as its five blocks in the order Y0, Y1, Y2, Cb, Cr,
so block *a* of the segment is block a mod 5 of macroblock a div 5. Each block
goes out as 64 samples in raster order (row by row, each row from the low byte
up), one sample a cycle. The 1,600 samples of a segment leave on consecutive
cycles, and the first samples of two segments are 1,650 cycles apart when the
next band is ready, or more when it is not.

DCT and activity class
~~~~~~~~~~~~~~~~~~~~~~

Samples are level-shifted to s = x - 128. The transform uses the integer
matrix T below (row *k* is the frequency).

===  ====  ====  ====  ====  ====  ====  ====  ====
k    n=0   1     2     3     4     5     6     7
===  ====  ====  ====  ====  ====  ====  ====  ====
0    45    45    45    45    45    45    45    45
1    63    53    36    12    -12   -36   -53   -63
2    59    24    -24   -59   -59   -24   24    59
3    53    -12   -63   -36   36    63    12    -53
4    45    -45   -45   45    45    -45   -45   45
5    36    -63   12    53    -53   -12   63    -36
6    24    -59   59    -24   -24   59    -59   24
7    12    -36   53    -63   63    -53   36    -12
===  ====  ====  ====  ====  ====  ====  ====  ====

The row pass gives R[y][u] = (sum over x of T[u][x] s[y][x] + 64) >>> 7 and
the column pass F[v][u] = (sum over y of T[v][y] R[y][u] + 64) >>> 7, clipped
to the 12-bit range -2048 to 2047 (>>> is an arithmetic shift). Coefficients
leave in the JPEG zig-zag order of (v, u), position 0 being the DC
coefficient.

The activity A of a block is the sum of \|F\| over positions 1 to 63, after
the clip. The
class is 0 for A < 512, 1 for A < 2048, 2 for A < 8192 and 3 otherwise, or
always 0 while the configuration bit class_enable is clear, both for the
reciprocal and in the code. The class is known
before the block's first coefficient leaves the DCT, and travels with every
coefficient of the block.

Quantizer and code
~~~~~~~~~~~~~~~~~~

Candidate *c* runs from 0 (finest) to NUM_CAND - 1. The last candidate sets
every AC coefficient to zero. For c < NUM_CAND - 1 the step in sixteenths is
S[c] = (16 + 2 (E mod 8)) << (E div 8) with E = (48 c) div (NUM_CAND - 2), a
table that runs from 1.0 to 64.0 in eighth-octave steps. For class *k* the
reciprocal is R[c][k] = floor(2\ :sup:`22` / (S[c] (4 + k))), so a class
widens the step by (4 + k) / 4.

An AC coefficient F at a position 1 to 63 is quantized to the level
q = min(2047, (\|F\| R[c][k]) >> 16) with the sign of F. The DC code is
d = (F[0][0] + 2) >>> 2, clipped to -256 to 255.

A block's code is, most significant bit first:

#. d as 9 bits in two's complement, then the class as 2 bits;
#. for each nonzero level, in zig-zag order, the run of zero levels before it
   since the last nonzero level or since the DC, then the level;
#. the end of block, 0000.

========  =============  =======================
Run       Prefix         Bits
========  =============  =======================
0         1              1
1 to 4    01 and run-1   4 (2-bit field)
5 to 20   001 and run-5  7 (4-bit field)
21 to 62  0001, run-21   10 (6-bit field)
========  =============  =======================

A level with magnitude \|q\| = m has n = floor(log2 m) zeros, then m in n + 1
bits (its leading 1 included), then a sign bit (1 for negative). Run fields
and magnitudes are sent most significant bit first. A pair is thus at most 32 bits long,
and its length is the run's bits plus 2n + 2. A block costs 15 bits plus its
pairs, and the all-zero candidate costs 375 bits a segment, so every segment
fits.

Rate estimator
~~~~~~~~~~~~~~

Every candidate pipeline sees the same registered coefficient bus and totals
the code length of the segment under its step with the code above. So the
estimated total equals the coded length exactly. After the segment's last
coefficient the totals are compared with 3,600 in one cycle, and the finest
candidate at or above the configured min_step whose total is at most 3,600
is chosen
(min_step above NUM_CAND - 1 counts as NUM_CAND - 1). The first quantized
coefficient of the segment leaves ``u_quant`` at most 9 core cycles after the
last coefficient was on the estimator's input bus. The coefficient buffer
reads the first word of the finished segment while the selection is made.

The coefficient buffer writes a segment into one macro while the quantizer
reads the one before from the other. An entry is 16 bits (coefficient in bits
11:0, class in bits 13:12) and a 64-bit word holds four entries in stream
order, the first in bits 15:0, so a segment takes 400 words.

Packer and output FIFO
~~~~~~~~~~~~~~~~~~~~~~

The packer writes the segment's code stream into one 128-word half of the
output FIFO, the block lengths into its words 113 to 125, and the segment's
identity and step into word 126 (:doc:`interface` gives the layout). It then
hands the half to the formatter with a toggle through a two-stage
synchronizer, and the formatter returns it the same way. The packer uses the
halves alternately from half 0. If the half that a segment needs is still
held by the formatter when the segment's first code arrives, the packer drops
the whole segment and sets the sticky overrun bit. After any reset it waits
for a released half. Halves filled while sys_clk is stopped are sent, exact,
once it runs again.

Sync-block formatter
~~~~~~~~~~~~~~~~~~~~

``u_sb_fmt`` reads a finished half, lays out five sync blocks with their sync
and ID bytes, places the first 144 bits of each block in the block's own area
and spills the rest into the spare space of the segment's areas (the rule is
in :doc:`interface`). It builds the spill map from the length words while it
sends the sync and ID bytes, and releases the half within 520 system cycles
of seeing it ready. The five sync blocks of a segment are sent in order, and
out_valid is low on idle cycles, which may fall anywhere.

Size
~~~~

The sizing parameter is NUM_CAND, 16 planned and 12 to 20 accepted. It is set
after synthesis so that the logic cell count (without buffers and ties) comes
nearest 33,000.

Clocks
------

===========  ==========  =======================  ======================
Clock        Period      Setup, hold uncertainty  Pad-to-flop insertion
===========  ==========  =======================  ======================
core_clk     8.6957 ns   0.261, 0.05 ns           3.5 ns at most
vid_clk      13.468 ns   0.405, 0.05 ns           3.5 ns at most
sys_clk      26.936 ns   0.809, 0.05 ns           3.5 ns at most
===========  ==========  =======================  ======================

The three clocks are asynchronous in every mode. In scan shift each runs at
50 ns from its own pad. The core clock trunk, from the pad to the level above
the leaf buffers, is at least twice the minimum wire width.

=========================================  ======================================================
Crossing                                   Scheme
=========================================  ======================================================
vid_clk to core_clk, video words           FIFO with Gray pointers through two-stage synchronizers
core_clk to sys_clk, finished half         Toggle through a two-stage synchronizer, data in the macro
sys_clk to core_clk, released half         Toggle through a two-stage synchronizer
sys_clk to core_clk, configuration         Update toggle, staging registers load the held shadow
core_clk to sys_clk, configuration ack     Toggle through a two-stage synchronizer
core_clk to sys_clk, counters              Held snapshot, read while the ack matches
vid_clk, core_clk to sys_clk, sticky bits  Two-stage synchronizer on each bit
sys_clk to core_clk, BIST start            Toggle through a two-stage synchronizer
core_clk to sys_clk, BIST results          Held after done, qualified by the synchronized done
sys_clk to vid_clk, core_clk, resets       ``rst_sync`` or two-stage synchronizer, see Resets
=========================================  ======================================================

Synchronizers, reset synchronizers and clock gates are the wrappers
``sync_2ff``, ``rst_sync`` and ``clk_gate`` (on sg13g2_slgcp_1).

Configuration hand-over
~~~~~~~~~~~~~~~~~~~~~~~

The ring writes the configuration shadow in the system domain. An accepted
update toggles a request towards the core. The core loads its staging
registers from the shadow within four core cycles of the synchronized toggle,
copies its counters into held snapshot registers in the same cycle, and
returns an acknowledge toggle. The ring shows cfg_busy from the update until
the acknowledge arrives, and rejects configuration writes while busy (the
sticky cfg_rejected bit is set), so the shadow never changes while the core
may be loading it. The working registers load from staging at the first
active line of each field, whatever the encoder still holds. When the core
leaves reset it loads staging from the shadow once, so the configuration
survives a core reset, and encoding resumes with it at the next field.

A field is encoded with one configuration when its first active line comes
after the last band of the field before has been encoded. At the end-of-field
marker the encoder can still hold two bands, the one in progress and the
field's last, and the block former takes 12 x 1,650 = 19,800 core cycles for
each. The last segment has therefore chosen its step at most 39,600 core
cycles after the marker, plus about 160 cycles through the DCT and the
estimator. That is 346 us, or 11.7 lines of 29.6 us at 115 MHz, so 12 lines of
vertical blanking are enough there. A core clock that just keeps up with the
video takes one band period of 8 lines for a band, and needs 16 lines plus the
latency. The 1080i blanking of 22 lines or more therefore always allows it.
With 1 to 3 lines of blanking, segments of the last band that are still in the
encoder take the new min_step and class_enable, even between two blocks of one
segment. Every segment stays a valid code, with its own step in ID2 and each
block's class.

Resets
------

rst_n resets all three domains. The ring bits core_reset and vid_reset reset
one domain alone. Each domain has one ``rst_sync`` for its own reset sources,
which asserts asynchronously and releases on the second rising clock edge, so
logic leaves reset and accepts a transfer from the third rising edge of its
clock after the reset source is released. The other domains of a crossing see
a one-domain reset only through a two-stage synchronizer, and clear their side
synchronously.

==========  ================================  ===========================================================  ======================
Reset       Domain reset asynchronously       What the other domains see                                   Minimum length
==========  ================================  ===========================================================  ======================
rst_n       vid, core (with u_mbist), sys     Everything is reset, the ring shadows take reset values      100 ns
core_reset  core, except u_mbist              vid: FIFO write side cleared, receiver waits for a new       Four sys_clk cycles
                                              field. sys: formatter ends the sync block in progress with
                                              fill bytes 00, then clears its half state and ignores the
                                              packer until the reset ends
vid_reset   vid                               core: FIFO read side cleared, prefilter emptied, band in     Four sys_clk cycles
                                              progress dropped, writer waits for a new field. sys:
                                              nothing
==========  ================================  ===========================================================  ======================

The minimum lengths cover every clock, pipeline and handshake that a reset
must clear, with three cycles of the slowest clock reached. Any two ring frames
are further apart than four sys_clk cycles, so a ring-driven reset always
meets its minimum. No port accepts a transfer while the logic behind it is in
reset. No video word is written while the vid domain or the core is in reset,
and the receiver keeps its lock through a core reset. ring_en is ignored while
rst_n holds the system domain, and out_valid stays low while the formatter is
idle.

Memory BIST
-----------

BIST is started by the ring bit bist_start. It runs only while core_reset is
held and the formatter is idle, and is otherwise refused (sticky bist_refused
bit). ``u_mbist`` runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; r0) with all-zero and all-one words on the twelve single-port macros and
port A of ``ofifo`` in parallel on core_clk, then ``u_mbist_b`` runs the same
march on port B on sys_clk. A_BIST_EN and B_BIST_EN of ``ofifo`` are both high
from the start to the end of the test. MEN is held low on each port for two
cycles of its clock around every BIST_EN edge. Each macro has a fail bit, set
by any read that differs. The test takes 5,120 core cycles and 2,560 system
cycles. BIST ends into the core reset that the host still holds, because the
macros then hold march data.

A release of core_reset ends a run in progress. ``u_mbist`` drops MEN, drops
BIST_EN two cycles later and stops ``u_mbist_b``, which does the same on port
B, and done stays 0. The single-port macros and port A are back on their
functional ports six core cycles after the release passes its synchronizer,
and port B about eight system cycles after that, before the first video word
of a field can reach a macro.

Modes
-----

=========  =========  =======  ===========  ===================
Mode       test_mode  scan_en  BIST enable  Clocks
=========  =========  =======  ===========  ===================
func       0          0        0            functional periods
shift      1          1        0            50 ns each
capture    1          0        0            functional periods
mbist      0          0        1            functional periods
=========  =========  =======  ===========  ===================

Full scan replaces every flip-flop. Five chains each stay within one clock
domain (chains 0 to 2 on core_clk, 3 on vid_clk, 4 on sys_clk), so no lockup
latch is needed, and no chain ends on a synchronizer's first stage. In test
mode the reset synchronizers are bypassed by rst_n, and their own stages are
reset by rst_n alone, not by the ring's domain resets, which are scan flops
that change while the chains shift. Keep core_reset and vid_reset at 0 in test
mode. They reset no domain there, and their effect on the formatter and the
other units is not specified. Every clock gate's test enable is
scan_en. scan_out[i] is the last bit of chain *i* ANDed with scan_en, so it is
constant outside shift.

Unit interfaces
---------------

The units pass a common segment stream. Within a segment the valid signal is
high on 1,600 consecutive cycles, one coefficient or sample a cycle, and the
segment tag is held for the whole segment.

===================  =====  ==========================================================
Signal               Bits   Meaning
===================  =====  ==========================================================
valid                1      A sample or coefficient is on the bus
block_start          1      First of the block's 64
block_last           1      Last of the block's 64
segment_start        1      First of the segment's 1,600
segment_last         1      Last of the segment's 1,600
tag                  16     F (bit 15), band number (14:8), segment (7:4), zero (3:0)
===================  =====  ==========================================================

The block former sends samples (8 bits) on this stream; the DCT, the
coefficient buffer and the quantizer send a 12-bit value with the 2-bit class
and the 6-bit zig-zag position. The rate estimator returns the chosen step
(5 bits) with a one-cycle strobe. The VLC sends up to 36 code bits a cycle,
left-aligned, with their length (0 to 36), the block's end and the step. Each
unit's latency is fixed, and ``venc_core`` documents the latencies where it
joins the units.
