Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is one fault found that way, with its failing case,
the change to the plan, and the test or run that covers it. A second set of
cases (S1 to S3) came later from a reading of the plan alone. Every row
names a test or run that exists; none is only planned.

=====  ========  ==============================================  ==============================================  ===================================================
Row    Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===================================================
R1     major     The output side was budgeted against the band   Segments start 1,650 core cycles apart, the     Bench run workload (whole bands of noise back to
                 average, but segments can come every 1,600      formatter releases a half within 520 system     back, overrun read as 0, segment spacing printed);
                 cycles. The formatter needs about 517 system    cycles, within the 549 before the packer        bench run sysstop (sys_clk stopped and restarted,
                 cycles a segment, so the packer would stall a   needs it again, and builds the spill map while  overrun set, whole sync blocks only, next field
                 single-port coefficient buffer mid-segment.     it sends the sync and ID bytes. No              exact).
                                                                 back-pressure. A half still held drops the
                                                                 segment and sets the sticky overrun bit. The
                                                                 505 first planned cannot be met with one read
                                                                 port for every pattern of block lengths.
R2     major     A segment_cycles figure counted as the time a   The figure is the largest interval, in core     Bench run workload prints FIGURE segment_cycles,
                 stage spends on a segment fails 1,700 on a      cycles, between the first sync bytes of         held to 1,700 by the goal bench_segment_cycles.
                 correct design (a zig-zag DCT holds a block     consecutive segments of one band on the bus.
                 for 1,728 cycles).
R3     major     The video FIFO carried no line or field         Line and field markers in every FIFO word, a    Bench runs errors (wrong protection bits, missing
                 markers, so one lost timing code or a           line-locked receiver that always delivers       SAV, false SAV in active video, corrupted XYZ) and
                 vid_reset mid-line shifted every later line.    1920 words a line, end-of-field markers, a      lockloss, exact against the model; bench run resets
                 FIFO overflow was undefined.                    sticky overflow bit that drops the rest of the  (vid_reset mid-line).
                                                                 field.
R4     major     BIST of port B of the output FIFO at core_clk   BIST clock pins on the functional clock nets,   Bench run bist (all 13 macros through the ring, then
                 had no timing arc, only A_BIST_EN was raised,   port B tested by a sys_clk sequencer, both      refused outside core reset, then function resumes);
                 and BIST could start mid-traffic.               BIST_EN high, start only in core reset with     mbist timing mode; sign-off's gate-level run of
                                                                 the formatter idle, MEN low around BIST_EN      bench bist on the final netlist, stuck cells in
                                                                 edges, end into a core reset.                   three macros (runs s5 and s9).
R5     major     A ring write just before a field start loaded   Staging registers load within four cycles of    Bench run config (writes around a field start, a
                 a mix of two configurations, about once in      the synchronized update toggle and acknowledge  second write before the acknowledge is rejected,
                 ten hours of nonstop use.                       it; cfg_busy until then; working registers      core reset mid-field then the held configuration).
                                                                 load at the first active line of a field; a
                                                                 core reset release reloads the shadow.
R6     major     One rst_sync per domain could not give          A reset synchronizer for each domain's own      Bench runs resets, seeds 1 to 3 (each reset alone
                 one-domain resets that empty both sides of a    sources; the other side of a crossing clears    and all together at its minimum length, swept
                 crossing, and a core reset cut a sync block     synchronously (S2); the formatter completes     through the transfers between clocks, first access
                 short on the bus.                               the sync block in progress with 00 bytes;       after each, whole sync blocks only); see L2.
                                                                 minimum lengths stated.
R7     major     The locked ceiling of 66,000 cells lets         No change to the lock, which is a ceiling.      Cell count at every synthesis against 33,000 with
                 99,000 logic cells pass the size check.         The project counts logic cells against 33,000   NUM_CAND, in the README's targets table.
                                                                 with NUM_CAND in 12 to 20.
R8     major     ofifo (702.83 um wide) overlapped bs_b0 beside  ofifo on the east edge above the band store's   Floorplan check in CI (overlap, halo,
                 the band store in a 2,320 um core.              rows.                                           orientation) and signoff's macros check.
R9     major     A 2,800 um die left no room for bond pads and   Die about 3,080 um.                             Floorplan check (utilization 53%, square core, pad
                 the seal-ring offset.                                                                           sides and order); DRC with the seal ring in make
                                                                                                                 signoff.
R10    major     Insertion delay and utilization were not        No change to the lock. The project measures     Floorplan check in CI (utilization); insertion
                 locked.                                         insertion from each clock pad at every corner   and trunk width (checks/insertion_delay.tcl) in
                                                                 and mode, and utilization.                      make signoff.
R11    minor     IR drop and current density were judged on      The power window is one band's encode burst of  Bench run workload prints FIGURE power_from_ns and
                 the run's average power, about 0.67 of peak.    full-detail noise, printed by the workload.     power_to_ns; ir and checks/current_density.py on
                                                                                                                 that window in make signoff.
S1     major     The step and the segment number never reached   Word 126 of each half carries F, band,          Every exact bench run compares the ID bytes;
                 the output, so a decoder could not rescale,     segment and step, and every sync block's ID     bench run sysstop checks IDs after a dropped
                 and a dropped segment mislabelled all later     bytes carry them.                               segment.
                 ones.
S2     major     A one-domain reset asserted asynchronously      Only rst_n asserts asynchronously across        Bench run resets; crossings check on the netlist.
                 into the other side of a crossing, whose        domains. core_reset and vid_reset reach the
                 running logic could sample a changing flag.     other domain through a two-stage synchronizer
                                                                 and clear its side synchronously.
S3     major     A lost SAV shifted the rest of the field by a   The receiver keeps a word counter locked to     Bench runs errors and lockloss, exact against the
                 line and broke its last band; a false SAV       the timing codes, predicts missing codes,       model.
                 added one.                                      ignores misplaced ones, and the field ends on
                                                                 V, F or loss of lock.
=====  ========  ==============================================  ==============================================  ===================================================

Findings from the run of record
-------------------------------

Rows L1 to L6 came from a reading of run s9's records and reports against
the requirements, after the plan was fixed. Run s10 is the whole sign-off
run that followed them.

=====  ========  ==============================================  ==============================================  ===================================================
Row    Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===================================================
L1     minor     No limit bounded the die, so a floorplan that   A goal on die_area_um2 of at most 9,680,000     Sign-off's goals item in run s10; the floorplan
                 grew the core past 53% utilization inside the   um2 in the locked limits. The utilization       check of the final database (53%, square core).
                 80-pad ring would still have passed.            check stays the project's own.
L2     major     The resets runs applied each reset at three     The three resets runs start from a random       Bench runs resets, seeds 1 to 3, in every sign-off
                 random points only. A reset in a given cycle    state and sweep each reset at its minimum       run from run s10; the pairs that no ring reset can
                 of the half hand-over, the configuration or     length, alone and all together, in 8 ns steps   reach are listed in tb/README.rst.
                 BIST toggles or a FIFO pointer transfer, a      through each transfer, both directions, and
                 random start state and an access one edge       check that an access one edge early is
                 early after a reset were never tested.          ignored.
L3     minor     The worst setup path (+0.172 ns, run s9) ran    The last ECO pass sizes up or buffers every     Run s10 (runs/route.rst, Weak drivers on critical
                 from band_bist_expect through seven             driver with an edge over 0.8 ns at the slow     paths; reports/5_10_eco_weak_drivers.txt).
                 sg13g2_buf_1, three of them driving 150 to      corner and setup slack under 1.0 ns on the
                 210 fF with 1.0 to 1.3 ns edges, left by        extracted wires.
                 repair on estimated wires.
L4     minor     core_clk insertion at the slow corner spreads   None in this release. The spread comes from     runs/cts.rst, section Insertion spread and hold
                 1.78 ns (1.097 to 2.876 ns over 6,841 sinks).   two CTS trees of unequal depth and branch       margin, run s9 (runs/tools/clock_spread.py). The
                                                                 buffers far from their leaves. It is not a      insertion limit of 3.5 ns is checked at every
                                                                 deliberate skew, and the insertion limit is     corner by checks/insertion_delay.tcl in make
                                                                 met, so the tree was not rebuilt.               signoff.
L5     minor     Hold at the fast corner had 29 ps of margin,    None. The margin stays non-negative, and its    Sign-off's slack item at the fast corner in run s10.
                 at SRAM address inputs behind a late SRAM       cause (a first-pass clock buffer 725 um from
                 clock leaf.                                     bs_b3's clock pin) is recorded.
L6     minor     The project's own checks in make signoff were   A [[fault]] entry for each check in             Sign-off's faults item in run s10.
                 each seen to fail on a bad input once, by       signoff/venc_chip.toml, planted in a copy of
                 hand, and nothing showed on later runs that     its input on every whole sign-off run.
                 they still caught one.
=====  ========  ==============================================  ==============================================  ===================================================

Findings at the chip's ports after release 1.0
----------------------------------------------

Rows P1 to P3 are faults of the released RTL, each found by a case run at
the chip's ports, on venc_chip and on venc_core at NUM_CAND 20. Run s11 is
the whole sign-off run of the mended RTL.

=====  ========  ==============================================  ==============================================  ===================================================
Row    Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===================================================
P1     major     Releasing core_reset during a BIST run left     A release of core_reset ends the run: MEN       Bench run bist, which cuts two runs short, in port
                 every macro on its BIST port until port B's     falls, BIST_EN falls two cycles later on each   A's part and in port B's, each followed at once by
                 part had ended, so the field that followed      port, and done stays 0.                         an exact field and a read of done, fail, fail_b and
                 was encoded from march data.                                                                    refused.
P2     major     While cfg_busy was set the packer's ring node   The node captures on every edge. segments and   Bench runs config, seeds 2 and 4, which read twice
                 captured nothing, so R[63:40] read back the     last_step read 0 while cfg_busy is set.         with core_clk held after a frame of ones in
                 bits of the frame before, and overrun did not                                                   R[63:40].
                 show its status.
P3     major     A legal segment of exactly 3,600 bits whose     The overflow reader is done once it has         Bench run rate, which plays the spill case, every
                 overflow stream fills its last areas fired the  passed the last block with an overflow part     segment exactly 3,600 bits at step 1.
                 formatter's assertion at its last byte, since   and has nothing in flight.
                 the reader stepped over the short blocks one
                 cycle too late.
=====  ========  ==============================================  ==============================================  ===================================================
