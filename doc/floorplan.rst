Floorplan
=========

venc_chip is a square die with 20 pads on each side, a power ring in the gap
between the pads and the core, and a square core that holds the 13 SRAM macros
and the standard cells. The ten band-store macros fill the south-west of the
core, the two coefficient buffers sit on the north edge, and the output FIFO
sits on the east edge next to the output pads. Everything is placed by the
scripts in ``flow/``, which find pads and macros by their instance names and
masters, and read every size from the netlist and the LEF views.

Die and core
------------

The core is sized from the synthesized netlist so that the standard cells,
after scan insertion, clock tree and timing repair, together with the macros
fill 53% of it. The scan growth is counted exactly from the flip-flops, since
each one is replaced by its scan twin of known area. The clock tree and the
repair are taken as 18% of the cell area after scan (``REPAIR_GROWTH`` in
``flow/config.mk``). The side is rounded to a multiple of 30.24 um, which is
63 sites of 0.48 um and 8 rows of 3.78 um, so that the core stays exactly
square once the rows are cut.

The figures below are from the synthesis of commit c3354bc with NUM_CAND at 12.

=====================================  ==============  ===================================================
Quantity                               Value           Derivation
=====================================  ==============  ===================================================
Standard cells after synthesis         677,566 um2     ABC's buffers removed
Growth from scan flip-flops            118,792 um2     8,184 flip-flops at the area of their scan twins
Standard cells at the end              939,703 um2     plus 18% for the clock tree and repair
Macros                                 1,897,495 um2   12 x 784.48 x 191.34 um and 702.83 x 136.97 um
Core area                              5.35 mm2        (939,703 + 1,897,495) / 0.53
Core side                              2,328.48 um     square root, rounded to 30.24 um
Core to pad cell                       60 um           room for the power ring
Pad cell, bond pad, seal-ring margin   180, 70, 70 um  kit pad height, bond pad outside the cell
Die side                               3,092.04 um     2,328.48 + 2 x 381.78 (the core origin on the row grid)
Pad row                                2,452.04 um     die side less 2 x (70 + 70 + 180)
Pad pitch                              122.6 um        20 pads a side
=====================================  ==============  ===================================================

The allowance is checked at placement: the cells then placed, with scan and
the first repair in, must not exceed it.

Pad ring
--------

Each side holds 20 pad cells at the same pitch, 12 or 8 signal pads with the
core supply pads and the I/O supply pads spread between them. Corner cells
fill the corners, I/O fillers close every gap between pads (so that no two
supply pads abut), and a 70 um bond pad is placed outside each pad cell. The
west and east sides are listed from south to north, the north and south sides
from west to east. The pinout for bonding, with each pad's position in the
final layout, is in :doc:`pinout`.

=====  ==================================================================================================
Side   Pads in order
=====  ==================================================================================================
West   iovdd_w0, vid_data_0, vid_data_1, vdd_w0, vid_data_2, vid_data_3, iovss_w0, vid_data_4,
       vid_data_5, vss_w0, vid_data_6, vid_data_7, iovdd_w1, vid_data_8, vid_data_9, vdd_w1,
       vid_data_10, vid_data_11, iovss_w1, iovdd_w2
North  iovdd_n0, vid_data_12, vid_data_13, iovss_n0, vid_data_14, vid_data_15, vss_n0, vid_data_16,
       vid_data_17, iovdd_n1, vid_data_18, vid_data_19, iovss_n1, vdd_n0, iovdd_n2, iovss_n2, vss_n1,
       iovdd_n3, iovss_n3, iovss_n4
East   iovdd_e0, out_data_0, out_data_1, vss_e0, out_data_2, out_data_3, iovss_e0, out_data_4,
       out_data_5, vdd_e0, out_data_6, out_data_7, iovdd_e1, out_valid, ring_out, vdd_e1, ring_in,
       ring_en, iovss_e1, iovdd_e2
South  vid_clk, vss_s0, rst_n, test_mode, scan_en, scan_in_0, scan_in_1, scan_in_2, iovss_s0, core_clk,
       vdd_s0, scan_in_3, scan_in_4, scan_out_0, scan_out_1, scan_out_2, vss_s1, scan_out_3,
       scan_out_4, sys_clk
=====  ==================================================================================================

Every name carries the prefix ``pad_``. The order is the ``PADS_WEST``,
``PADS_NORTH``, ``PADS_EAST`` and ``PADS_SOUTH`` lists in ``flow/config.mk``,
which both the floorplan script and the floorplan check read. core_clk sits
in the middle of the south side between a VDD and an I/O ground pad.

Macros
------

Every macro's signal pins lie on its bottom edge, on Metal2. The scripts read
this from the LEF and turn each macro R0 or MX so that its pins face the logic
that uses them. Each macro has a 10 um keep-out, and the standard cell rows
are cut under the macros and their keep-outs.

===================  ======  =========================================================================
Macros               Orient  Place
===================  ======  =========================================================================
bs_a0 to bs_a4       MX      West column of the band store, 60 um from the west core edge, 0 at the south
bs_b0 to bs_b4       MX      East column, 200 um east of the first, in the same rows
cb0, cb1             R0      North edge, cb1 at the north-east corner and cb0 20 um west of it
ofifo                R0      East edge, 10 um above the top band-store row
===================  ======  =========================================================================

The band store follows the data flow from the video input to the block
former. The prefilter writes one 64-bit word a cycle into the band being
filled, and the block former reads the other band through a chain of
registers, one stage a row, which ends at the band store's north-east corner,
where the block former and the DCT are placed. Only one 64-bit word crosses
each row of macros on the way up (runs/route.rst shows why five did not fit). The rows are 283.5 um apart (191.34 um of macro and a
92.16 um channel, a whole number of rows), and the pins face north into the
channel above each row, which holds the macro's capture register and its
address and enable logic. The macro's read leaves about 1.4 ns of the core
period, so the capture register must sit in this channel. The 60 um strip
between the west core edge and the band store carries the video clock from
its pad at the south-west corner to the video input and FIFO in the
north-west, and the nets of the west video pads. Over a macro only Metal5 is
free, and it runs east and west, so a net can cross the band store from north
to south only in the west strip, in the 200 um gap between the two columns or
east of them. The gap carries the shared write bus and the addresses down to
the rows, and holds the logic that fans them out. With a 60 um gap and 73 um
channels (run m), 273 signal nets and 33 clock nets took detours of over
twice their span round the macros, because the gap and the channels had no
free track left; the wider gap and channels are the cure of run p
(runs/route.rst).

The coefficient buffers take the DCT's output and feed the quantizer, so they
sit on the north edge above both, with their pins facing south. cb0 is placed
west of cb1, which leaves the north-west corner to the video input, the video
FIFO and the prefilter. The output FIFO is 702.83 um wide and does not fit
beside the band store's 1,829 um (two columns, their gap and the strip) in a
2,328 um core, so it sits on the east edge above the band-store rows. Its
pins face south towards the packer and the sync-block formatter, which sit
between it and the output pads.

Power grid
----------

The core supply enters through six VDD and six VSS pads, three on every side,
and the ring joins them. The pad ring's own supply rails join all pads by
abutment.

=====================  ===========  ===========================================================
Part                   Layer        Size
=====================  ===========  ===========================================================
Core ring              TopMetal1,   VDD and VSS, 20 um wide, 5 um apart, 5 um outside the core,
                       TopMetal2    joined to the supply pads
Straps                 TopMetal1    2.2 um wide every 75.6 um, vertical
Straps                 TopMetal2    2.2 um wide every 75.6 um, horizontal
Rails                  Metal1       0.44 um on every row, joined to the TopMetal1 straps
SRAM straps            Metal5       3 um wide, VDD and VSS 3 um apart, every 30 um across each macro
=====================  ===========  ===========================================================

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4 over
the whole height of the macro, and VDD! only over the periphery. The Metal5
straps cross all of them, and at a 30 um pitch at least one VDD strap lies
over the periphery in both orientations. The straps take 20% of the Metal5 tracks over a macro
and leave the rest for signals and the clock trunks, which have only Metal5
above the macros. Signals and clocks are routed on Metal2 to Metal5, with
Metal1 kept for the cells' pins and rails.

Clocks
------

Each clock enters through its own pad on the south side and is distributed as
a buffered tree from that pad. The floorplan leaves room for each trunk.

=========  ================  ==================================================================
Clock      Pad               Room for the trunk
=========  ================  ==================================================================
vid_clk    south, west end   North through the 60 um west strip to the video input and FIFO
core_clk   south, middle     Along the gap between pads and core, then north past the band
                             store's east edge and into every macro row's channel
sys_clk    south, east end   North along the east edge to the output FIFO's port B, the
                             formatter and the output registers, and to a ring node in each unit
=========  ================  ==================================================================

The band store lies against the south core edge, so every south pad reaches
the core through the 60 um gap between pads and core, where Metal2 to Metal5
are free of supply wires.

Each clock pad's core-side output is first buffered by an sg13g2_buf_16
placed at the core edge next to the pad, because the pad's own driver is weak
and would otherwise drive the long wire to the tree's root with over 1 ns of
slew. The trees are then built by ``clock_tree_synthesis``
(``flow/cts.tcl``) with sg13g2_buf_4, _8 and _16, a buffer at least every
200 um, and clusters of at most 8 sinks within 60 um, since the Liberty
fanout limit of 8 holds on clock nets too. Clocks are routed on Metal4 and
Metal5, whose resistance is a quarter of Metal2's, and the tree stage
estimates clock wires on Metal4 to match (runs/route.rst shows the latency
that the lower layers cost).

The core clock trunk runs from the pad down to the level above the leaf
buffers. A clock net's height is one more than the highest of the nets that
its buffers and clock gates drive, and 0 for a net that drives registers
only, so the trunk is every net of height 2 or more (``flow/clock_trunk.tcl``).
These nets get the non-default rule ``clock_trunk``, twice the minimum width
and spacing. Global routing works without the rule, which otherwise stops
its incremental routing during repair, and the detailed routing stage puts it
back before it routes. The SRAMs take their clock from the macro branch of
each tree, driven by an sg13g2_buf_16 because their clock pins allow only
0.5952 ns of slew at the slow corner and 0.38 ns in the fast corner's -55 C
view. It reaches them ahead of their capture registers, as the read path
needs.

Where the tree builder hangs SRAM clock pins on a net that also feeds clock
gates or buffers, those pins lie on the trunk, and its last wire there
cannot be widened beside the macro's next pins, 0.25 um away. The third
timing ECO pass therefore gives each such net's buffer a twin on the same
input, which drives the SRAM clock pins alone (``flow/sram_clock.tcl``), so
that they hang on a leaf net at the same depth of the tree; the fourth pass
repairs hold on the twins' extracted wires.

The pad-to-pin insertion must stay within 3.5 ns for every clock. It includes
about 0.6 ns through the input pad and its buffer at the slow corner.

Scan
----

Every flip-flop is replaced by its scan twin (sg13g2_sdfrbpq or sg13g2_sdfrbp)
before the power grid is built, with its scan enable on scan_en. After global
placement five chains are stitched by location, chains 0 to 2 through the core
clock's flip-flops in three bands from south to north, chain 3 through the
video clock's and chain 4 through the system clock's, each in a serpentine
from its south end. A synchronizer's first stage is moved off the end of a
chain. scan_out[i] is driven by an AND gate of the chain's last bit and
scan_en.

The lengths are those of run s11's final netlist.

=====  ========  =============
Chain  Clock     Flip-flops
=====  ========  =============
0      core_clk  2,275
1      core_clk  2,275
2      core_clk  2,274
3      vid_clk   471
4      sys_clk   891
=====  ========  =============

Running the flow
----------------

You run each stage from the repository's root with make. Each stage reads the
previous stage's database from ``build/venc_chip`` and writes its own, so you
can restart from any stage by removing the later files (``make clean-place``
or ``make clean-floorplan``). A stage runs again when its script or the
stage before it changes, and synthesis runs again when a source changes. The
settings are in ``flow/config.mk``, grouped by stage, and any of them can be
given on the command line. A changed setting does not start a stage again by
itself, so you remove that stage's files first.

=========================  ==============================  ==============================================
Target                     Database                        Contents
=========================  ==============================  ==============================================
``make synth``             ``1_synth.v``                   Yosys netlist at the slow corner, cell count
``make floorplan``         ``2_1_floorplan.odb``           Die, rows, tracks, pad ring, macros
                           ``2_2_scan.odb``                Scan flip-flops
                           ``2_floorplan.odb``             Power grid
``make place``             ``3_1_global.odb``              Timing-driven global placement
                           ``3_2_stitch.odb``              Scan chains
                           ``3_place.odb``, ``.def``       Ties, repair, legal placement, timing reports
``make cts``               ``4_cts.odb``                   Clock trees, trunk rule, setup and hold repair
``make route``             ``5_1_groute.odb`` to           Global route and repair, antennas, detailed
                           ``5_5_reroute.odb``             route, an ECO on its extracted wires and a
                                                           new route of the ECO placement
                           ``5_6_eco.odb`` to              Four timing ECO passes on the routes, each
                           ``5_9_eco.odb``                 routing every wire again in detail; the third
                                                           also gives the trunk's SRAM clock pins a leaf
                                                           net of their own
                           ``5_10_eco.odb``                Last electrical misses, changed nets routed
                           ``5_11_trunk.odb``              Trunk tapers widened, notches within a trunk
                                                           net filled, nets beside them routed afresh,
                                                           cells beside a marker moved away
                           ``5_route.odb``                 Copy of the trunk stage
``make final``             ``6_final.*``                   Final database, netlists, SDC, SPEF
``make gds``               ``6_final.gds``                 GDS with seal ring and metal fill
``make check-floorplan``                                   Floorplan and scan check on ``3_place.odb``
``make early``                                             ``signoff run --early`` on ``3_place.odb``
``make image``             ``reports/3_place.png``         Picture of the placed layout
``make ci-flow``                                           place, check-floorplan, early and image
=========================  ==============================  ==============================================

NUM_CAND can be set for synthesis (``make synth NUM_CAND=12``), and is
otherwise the RTL's default. The synthesis sources are the ``files`` of
``design.json``. Synthesis maps at the slow corner with ABC timed for the core
period, and maps carry chains to Kogge-Stone prefix adders, since ripple
carries left the DCT's accumulators short of the core period once the clock
tree was in. The reports of every stage (cell counts, timing, run time and
memory) are written to ``build/venc_chip/reports``.

``make ci-flow`` fails on any of the following:

- a constraint that matches nothing (any STA warning while the SDC is read),
- an unconstrained endpoint (``check_setup -unconstrained_endpoints``),
- an illegal placement (``check_placement``) or a macro outside the core, on
  another macro or its keep-out,
- a supply pin that is on no supply net, or a supply net that does not reach
  every cell (``check_power_grid``),
- a floorplan that misses its targets: utilization with the allowance outside
  52% to 54.5%, a core that is not square, a macro without its keep-out or not
  R0 or MX or with its pins facing away from its logic, a pad off its side or
  out of order, signal layers outside Metal1 to Metal5, or a scan chain that
  mixes clocks, ends on a synchronizer's first stage or misses its scan_out
  gate,
- a failing ``signoff run --early``.

The floorplan check (``flow/check_floorplan.py``) was seen to fail on a
database with a band-store macro turned MY and two video pads swapped, and on
a top routing layer of TopMetal1. The supply check was seen to fail on a
database with one cell's VDD pin disconnected, and the SDC check on a file
with a false path to a pin that does not exist.

Results
-------

The figures are from one run with NUM_CAND at 12. Setup and hold are at the
slow corner in the func mode with 5% derates, on parasitics estimated from
placement. Until the clock tree is built the clocks are ideal.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Logic cells after synthesis            32,435 (33,000 planned)
Core, die                              2,298.24 um, 3,061.80 um
Utilization with the allowance         53.1%
Utilization placed                     51.8%
Setup WNS, TNS after placement         -0.011 ns, -0.011 ns
Setup WNS, TNS after the clock tree    -0.200 ns, -0.715 ns
Hold WNS after the clock tree          0.009 ns
Insertion core_clk                     1.53 to 3.02 ns (macros first)
Insertion vid_clk                      1.56 to 2.06 ns
Insertion sys_clk                      1.21 to 3.07 ns
Run time, synthesis to placement       2.6 minutes, 0.84 GB at most
Run time, clock tree                   0.6 minutes, 0.47 GB
=====================================  ====================================

The worst paths after placement and after the clock tree end in the DCT's row
and column accumulators (``u_dct.row_sum``, ``u_dct.column_sum``) and in the
rate estimator's candidate products (``u_rate_est.g_cand[*].u_cand.u_level``).
On the same RTL, NUM_CAND at 13 gave 33,836 logic cells, 14 gave 30,963 and
16 gave 34,925, so 12 comes nearest 33,000.

The insertion figures are estimates before routing.

A global route of an earlier floorplan, recorded here when routing did not
yet complete, overflowed over the band-store macros; runs/route.rst follows
routing from there to the routed, filled GDS. The figures of the routed
design are in the README's targets table and in runs/, each with its run.
