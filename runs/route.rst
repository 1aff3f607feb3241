Global routing
==============

Routing does not complete yet. The first attempts ran flow/route.tcl on the
clock-tree database and were stopped: with the router's default number of
congestion iterations, global routing had not converged after 25 minutes and
began to drop the clock trunk's double-width rule to reduce congestion. Their
logs were not kept.

route_probe
-----------

To see where the congestion lies, global routing alone was run on the clock
tree database of place_cts (RTL of commit 8b3534d) with five congestion
iterations and the flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3,
0.15 above), allowing congestion so that it finishes. It took 8.5 minutes on
four threads (route_probe/congestion.txt):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          458547        120478           26.27%             1 /  4 / 4900
    Metal3          809567        189864           23.45%             3 /  1 / 2142
    Metal4         1125702        114619           10.18%             2 /  5 / 4149
    Metal5         1379060        124202            9.01%             4 /  1 / 831
    Total          3772876        549163           14.56%            10 / 11 / 12022

Only 14.6% of the resources are used, yet 12,022 units overflow. The
congestion report was read tile by tile against the macro outlines of the
placed DEF:

==========================  ========
Where                       Overflow
==========================  ========
Over a macro, vertical      8,574
Over a macro, horizontal    1,834
Within 10 um of a macro     430
Elsewhere                   1,184
==========================  ========

7,480 of the overflowing tiles have no capacity at all: they lie over the
macros, where Metal1 to Metal4 are blocked and Metal5 runs east to west only.
The nets that cross them most often are the BIST read-back bits
(``band_bist_data``, 640 bits from the capture registers of the ten band-store
macros to ``u_mbist``), a few synthesized nets with many pins, and clock nets
of the core tree. The band store is two columns of five macros, and its
channels run east to west, so any net between two channel rows, or between a
channel and logic north of the band store, must climb through the 60 um gap
between the columns, the strip at the west edge, or around the east side. By
calculation the gap offers about 150 vertical tracks on Metal2 and Metal4
after the adjustments, against 640 bits of the read-back bus alone.

route_probe2
------------

The BIST compare was then moved into the band store, so that one fail bit a
macro goes to ``u_mbist`` instead of 64 data bits, and the same probe was run
on the clock-tree database of that RTL. The overflow did not fall
(route_probe2/congestion.txt):

::

    Total          3772876        553392           14.67%            11 / 11 / 12273

Read the same way, the overflow lies over rows 2 to 4 of both band-store
columns (bs_b3 2,770, bs_a3 2,176, bs_b2 1,701, bs_a2 1,539, bs_a4 1,275,
bs_b4 1,199), spread evenly across the macros' width, and the nets that cross
most are the capture registers' outputs (``u_band_store.captured``). The
read-back bus had been those same nets, which the read tree needs anyway: the
tree picks one fifth of a band from the five rows' 64-bit capture registers in
one place, so 320 bits a band climb straight over the macros. The move of the
compare is kept, because it still takes 640 long wires away from ``u_mbist``,
but it was not the cause.

The read tree was then chained (next section). The routing blockages over
the macros were not added, because the tiles there have no capacity anyway.

route_probe3
------------

The band store now reads through a chain of registers, one stage a row of
macros, so that one 64-bit word crosses each row (commit c3354bc). The same
probe on its clock-tree database, with the trunk's rule taken off, overflowed
by 4,992 instead of 12,273 (route_probe3/congestion.txt). Nearly all of it
(4,718) still lay in zero-capacity tiles over the band store, crossed by the
chain's stages (``stage``), the delayed read addresses (``request_addr``) and
the stage multiplexers, whose cells the placer had put straight above one
another across the macros.

groute_a
--------

The whole global routing stage (flow/groute.tcl) on the same database, with
the trunk's double-width rule on 871 nets and 50 congestion iterations,
converged to no overflow at all in 8 minutes (groute_a/congestion.txt)::

    Total          3895598        593604           15.24%             0 /  0 /  0
    wns max -4.522
    tns max -657.244
    worst slack min -0.909

So five iterations had not been enough to judge the chained read tree, and
the router finds room for the chain around the macros. The price is timing:
on global-route parasitics the setup slack fell from 0.0 to -4.5 ns. Repair
brought setup to -0.070 ns, but hold repair on 1,244 endpoints had not ended
its first pass after 40 minutes, and the stage then stopped in incremental
routing on a clock net::

    [ERROR GRT-0183] Net clknet_1_0_1_core_clk_core_regs: heap underflow during 3D maze routing.

The global routing stage now takes every non-default rule off before it
routes, and the detailed routing stage gives the trunk its rule back.

Fenced read chain
-----------------

To keep the chain off the macros, each stage was fenced (an exclusive region)
east of the band store's east column, in its row's channel, so that the chain
would climb where every track is free. It made things worse. The capture
registers were pulled away from the macro pins (DOUT loads of 0.07 pF against
the 0.06 pF limit), the clock tree gave each fenced stage a buffer with 16
loads, setup after the tree fell to -1.06 ns, and global routing took 26
iterations without converging before it was stopped. The fence is not used.

Clock tree under global routing
-------------------------------

With the fence gone, the next runs built the tree with the SRAM clock pins
driven by the strongest buffer and setup repaired again after hold, and then
with each clock pad buffered at the core edge (run f). Both met setup after
the tree on estimated parasitics, and both routed globally without overflow
in 21 to 36 iterations. Yet their setup slack on global-route parasitics was
-4.8 and -5.9 ns, and the worst paths began at registers whose clock arrived
over 4 ns after the pad. The tree's latency, read on the global routes of run
f, was far from what the tree stage had estimated:

===============================  =================  ==================
core_clk latency, slow corner    Tree stage         Global routes
===============================  =================  ==================
Earliest pin (an SRAM)           0.63 ns            1.06 ns
Latest register                  2.71 ns            4.46 ns
===============================  =================  ==================

The tree's long nets cross the band store, where only Metal5 runs over the
macros and only east and west, so their routes detour through the gaps, and
most of their length lay on the resistive lower metals. Routed on Metal4 and
Metal5 alone, whose resistance is a quarter of Metal2's, the latest register
came at 3.84 ns instead of 4.46 ns (Metal3 to Metal5 gave 4.64 ns). Clocks are
now routed on Metal4 and Metal5, and the tree stage estimates clock wires on
Metal4 (run g).

Two runs of this series (d and f) repaired setup to -0.07 and -0.18 ns and
hold to -0.07 and -0.19 ns on global-route parasitics, and their antenna
repair left no violation, but both stopped before writing a database: their
global routing script had been edited while they ran, and OpenROAD reads a
script as it goes. Runs now use a copy of the flow that is not edited.


Run g
-----

Run g built the tree with the clock pads buffered, clocks on Metal4 and
Metal5, and clock wires estimated on Metal4 (flow of commit e5b3616). The tree
met setup and hold on estimated parasitics (WNS 0.000, worst hold +0.037 ns),
and global routing converged without overflow. On the global routes the
worst registers were now clocked 2.5 to 2.8 ns after the pad instead of over
4 ns, and repair took setup from -6.4 ns (long, weakly driven write-address
and reset nets detouring round the band store) to +0.020 ns and hold from
-0.703 to -0.047 ns. The incremental global routing that follows repair then
ran for over an hour on one core without finishing, and the run was stopped.
The stage now routes every net again after repair instead (run h), which takes
about ten minutes.

Runs i and k
------------

Run i (flow of 513c824) routed the repaired placement again with 0.10 on
Metal4 and Metal5 (0.15 left one track of overflow in two tiles), repaired
antennas, and routed in detail with no violation in four iterations. On
extracted parasitics it missed setup by 1.95 ns and hold by 0.43 ns. Its ECO
repaired them to -0.37 ns and +0.02 ns, but the incremental global route of
the ECO ran for 15 minutes without end and was stopped. Run k (8ac5f74) kept
the ECO placement and routed it again from the start: no overflow, no DRC,
one antenna net. On the new routes setup fell to -7.07 ns and hold to
-0.88 ns (runs/signoff_k), because nets such as the core reset tree took
long detours (wire3500 drives 0.94 pF). Not yet done: an ECO on run k's own
routes.

Run m
-----

Run m is a timing ECO on run k's own routes (flow of the commit that adds
flow/eco_route.tcl, one pass, stage 5_6_eco). Its input parasitics are
extracted as sign-off extracts them, with the wire capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one. Read on run k's routes,
they give exactly sign-off's figures (setup -7.070 ns, hold -0.876 ns).

The reports showed three causes. Clock nets detoured round the band store:
clknet_7_27_0_core_clk_pad_regs has 4,727 um of wire over a pin span of
720 um, drives 0.93 pF and puts 1.0 ns of wire delay and a 2.0 ns slew in
front of the capture registers of the failing hold paths. Long data nets
detoured the same way (273 signal nets have over twice their span plus
200 um of wire, such as _00092_ from _40962_ to bs_a2.men, 3,666 um over
458 um). The core reset tree was driven through chains of sg13g2_buf_1.

The stage routed the 33 detoured clock nets again with Metal2 and Metal3
allowed, split the 10 clock buffers that drove more than 8 loads, and ran
repair_design, setup and hold repair on the extracted wires (71 cells
resized and 46 buffers added for slew and capacitance, 99 cells resized for
setup, 102 hold buffers), legalised only the changed cells, routed the 495
changed nets by incremental global routing, which now finished, and routed
in detail. The stage took 20 minutes.

=========================  ============  ==============
Figure (sign-off)          Run k         Run m
=========================  ============  ==============
Setup, func, slow          -7.070 ns     -6.906 ns
Setup TNS, func, slow      -74.99 ns     -26.47 ns
Recovery, func, slow       -2.401 ns     met
Hold, func, fast           -0.876 ns     -0.912 ns
Slew misses, slow          386           197
Capacitance misses, slow   150           56
Antenna nets               1             5
=========================  ============  ==============

What did not work:

- The detoured clock nets came back with almost the same detours (31 of the
  33 still detour), because the channels between the band store's macro
  rows have no free horizontal track left. The insertion delay fell only
  from 4.436 to 4.170 ns.
- The resizer plans buffers on a Steiner tree of the pins, so it does not see
  the detour of _00092_, which still has a 12.1 ns slew and sets the
  worst setup path.
- On the trunk nets that kept their wires, 71 of 171 came out with shorter,
  cut wires, and sign-off finds 97 open nets with partial parasitics. The
  stage takes the trunk's non-default rule off all nets while routing
  globally and puts it back before detailed routing, but the repeat below
  shows that this is not the cause.
- A second pass on run m's routes, which also buffered the two drivers
  with over twice the slew limit, stopped in detailed routing with
  DRT-0206 after the 84 connectivity breaks that run m left.

A repeat of the stage on run k's routes that kept the rule on every routed
net, and took it off only the 33 clock nets routed again, still left 77 of
170 nets with the rule on shorter wires than before, with no connectivity
message from the router. Taking the rule off is therefore not the cause.
That database was not extracted or signed off, and the stage is unchanged.

The records of run m are in runs/signoff_m: the sign-off summary, the
worst setup and hold paths of each mode, the project's own checks, and a
picture of the final database (cells by unit, wires not drawn).

ECO trial k8: detailed wires routed afresh
------------------------------------------

The stage of run m was run again on run k's routes (flow/eco_route.tcl of
this commit, 8 threads, build folder venc_k8) with one change: once the
changed nets are routed globally, every detailed signal and clock wire is
taken off (47,986 nets) and the whole design is routed in detail again along
the global routes, instead of routing the changes in detail over the kept
wires. Detailed routing took six iterations to no violation
(21,522, 3,174, 2,907, 112, 13, 0); the stage took 25 minutes.

All 171 nets with the trunk rule came out with the same wire length as in
run k (cut wires in run m: 71). `signoff run --only routing,parasitics,antenna`
on that database (not a whole run, since it had no GDS) read:

::

    FAIL  parasitics   3 of 4 items passed, 235 s
            fail pending/*: nothing fails under the pending row venc_chip:parasitics: remove the row
    FAIL  routing      5 of 8 items passed, 322 s
            fail pending/opens: nothing fails under the pending row venc_chip:routing:opens: remove the row
            fail pending/rules/*: nothing fails under the pending row venc_chip:routing:rules/*: remove the row
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 1485.000 105.000 um, ...

so the open nets and the minimum-area markers were gone. Three nets still
broke the antenna rule (net2058, ratio 785.25 on Metal3; net9590, 213.84 on
Metal4; eco_clknet_112186, 1317.14 on Metal3): the wires that the router
moved to reach the first round's diodes. The stage now repeats antenna repair
and detailed routing up to three rounds while check_antennas finds a net.
The top_layer item is the same with signoff 1.6d as before: it counts the
ports on the bond pads.

Run p: a wider gap and wider channels in the band store
-------------------------------------------------------

The detours of run k and run m come from the band store's shape. Over a
macro only Metal5 is free and it runs east and west, so a net between two
macro rows, or between a row and the logic to the north, can go north or
south only in the 60 um strip west of the band store, in the 60 um gap
between its columns, or east of it. runs/tools/detours.py counts the routed
nets whose wire is longer than twice their pin span plus 200 um: on run k's
routes (5_5_reroute) 443 nets, 407 signal and 36 clock, the longest net4111
with 6,419 um of wire over a span of 1,323 um. Most of them join pins in two
or more channels, such as the buffered address and enable nets that the
resizer fans out across the rows.

Run p (flow of this commit, RTL of c3354bc, 4 threads to the tree and
8 from global routing on) widens the gap between the columns from 60 to
200 um and the channel above each row from 70 to 90 um (92.16 um on the row
grid). The east column now ends at x = 2,209 um, which leaves 499 um east of
it; the output FIFO still sits above the rows. The placer puts the band
store's fan-out logic in the gap (runs/route_p/3_place.png).

At global routing, before repair, against run i (the same global routing
script and settings on the old floorplan, the latest run with this stage's
report kept), and at the reroute of the ECO placement against run k (the
same script):

=======================================  ============  ============
Figure                                   Run i, k      Run p
=======================================  ============  ============
Wire length, global route (5_1)          5,230,260 um  4,940,496 um
Congestion iterations (5_1)              25            16
Setup WNS, func, slow (5_1, estimated)   -6.416 ns     -4.061 ns
Setup TNS, func, slow (5_1, estimated)   -805.2 ns     -527.3 ns
Hold, fast (5_1, estimated)              -0.703 ns     -0.497 ns
Wire length, reroute (5_5)               5,538,715 um  4,963,845 um
Congestion iterations (5_5)              23            12
Overflow (5_1 and 5_5)                   0             0
=======================================  ============  ============

Repair at global routing met setup (+0.004 ns) and left hold at -0.077 ns
against its 0.05 ns margin. After the reroute of the repaired placement
(5_5_reroute), detours.py counts 229 detoured nets, 219 signal and 10
clock, the longest a clock net with 3,188 um over 1,189 um, and the
clock-detour list of the ECO holds 8 nets instead of 33. On those extracted
routes setup was -1.736 ns (TNS -65.0 ns) and hold -0.104 ns before the ECO,
against -7.070 ns and -0.876 ns for run k.

The ECO stage of commit 3a01235 (one pass, every detailed wire routed again,
the capture-mode recovery repair, antenna rounds) then ran on these routes.
Its repairs ended at setup -0.398 ns and hold +0.052 ns on the extracted
wires, 20 clock buffers split the 10 gated clock nets with 16 loads, and antenna
repair needed one round. The whole `make signoff` ran on the result
(records in runs/signoff_p, from a copy of the checkout, so sign-off's lock
and record items were not compared):

=========================  ============  ==============
Figure (sign-off)          Run m         Run p
=========================  ============  ==============
Verdict                    FAIL          FAIL
Open nets                  97            0
Minimum-area markers       198           0
DRC, LVS                   pass, fail    pass, pass
Antenna nets               5             0
Setup, func, slow          -6.906 ns     -0.601 ns
Setup TNS, func, slow      -26.47 ns     -2.981 ns
Recovery, capture, slow    -0.573 ns     -1.175 ns
Hold, func, fast           -0.912 ns     -0.096 ns (255 endpoints)
Slew misses, slow          197           43
Capacitance misses, slow   56            45
Clock slew, typical        0.92 ns, 13   0.51 ns, 6 pins
core_clk insertion, slow   4.170 ns      2.931 ns
Trunk segments narrow      258 of 3,186  205 of 2,360
Worst current density      83.7%         65.7%
=========================  ============  ==============

What the records show:

- The worst setup paths run through gates that the library has in one size
  only: sg13g2_o21ai_1 driving 0.19 pF with a 2.8 ns slew in the packer, and
  sg13g2_a21oi_1 and a repair buffer sg13g2_buf_1 driving 0.1 to 0.22 pF
  into the band store's address registers. The resizer's rebuffering failed
  on them (RSZ-0075, makeBufferedNet failed).
- The capture-mode recovery miss is on the rst_n tree: wire10744, an
  sg13g2_buf_1 that repair had placed on estimated wires, drives 0.40 pF of
  routed wire with a 2.5 ns slew.
- The hold misses at the fast corner (-0.096 ns, DCT reorder registers) lie
  behind clknet_1_1_0_core_clk_pad, one of the 8 detoured clock nets that the
  stage took the wires off and routed again. While it repaired, those nets
  had no wire, so the clock behind them read early and the hold repair met
  0.05 ns; they came back with the same detours (1,528 um over 223 um).
- The narrow trunk segments are all 0.2 um Metal2 stubs at cell pins, where
  the router leaves the rule to reach the pin.

A second pass of the stage on these routes (run r) keeps every clock wire
while it times, and buffers the drivers on failing paths whose slew is 1 ns
or more at the slow corner. A first try of it (q) that still took the
detoured clock wires off left setup at -0.055 ns and the same hold misses
(-0.094 ns), which is how the cause above was found; q was not signed off.

Run r: the second pass, and a netlist it broke
----------------------------------------------

Run r is the second pass of the ECO (stage 5_7 of commit 5122a37) on run p's
routes. It kept every clock wire while it timed, buffered 4 weak drivers
(two sg13g2_o21ai_1 with 2.80 and 2.92 ns of slew) and routed every wire
again in detail; antenna repair needed one round. On its final database
sign-off's timing read setup -0.049 ns on one endpoint (the packer's
write_half to fifo_a_din[27]), met hold and recovery in every mode, and
passed DRC, LVS, antennas and parasitics; 30 slew and 40 capacitance misses
and 9 register clock pins over the clock slew limit remained, and core_clk
reached its latest register 2.931 ns after its pad at the slow corner.

The run is void all the same: the stage named its buffers and nets after
itself (5_7_eco_drvbuf_1), and a name that starts with a digit is no
Verilog identifier, so every item that reads the netlist stopped on it:

::

    ERROR rtl          0 of 1 items passed, 9 s
            error run: yosys exited with 1: .../layout/final.v:47247: ERROR: syntax error, unexpected TOK_CONSTVAL

and so did equiv, structure, crossings, power, ir and gatesim, and the
project's scan shift and four-state runs (Icarus: syntax error at the same
names). The names now start with the letter of a tag (eco5_7_drvbuf_1), and
the pass was run again from run p's first pass as run u.

A third pass was tried on run r's routes with one more step: registers whose
clock pin saw over 0.15 ns of slew at the slow corner got a clock buffer of
their own (9 nets, clknet_7_97_0 among them). It inherited run r's names
and was stopped once they were found; an earlier start of a third pass
without that step was stopped in detailed routing to free the cores for it.

Runs u and v: the second pass again, signed off
-----------------------------------------------

Run u ran the second pass again from run p's first pass with the names
fixed (flow of a9667b3, 8 threads). It reproduced run r: 4 weak drivers
buffered, one antenna round, and on the final database the same setup
(-0.049 ns) as run r. Run v is that database taken through `make signoff`
from the checkout (records in runs/signoff_v), the run of record:

=========================  ==============  ==============
Figure (sign-off)          Run p           Run v
=========================  ==============  ==============
Verdict                    FAIL            OPEN, 25 pass
Setup, func, slow          -0.601 ns       -0.049 ns, 1
Recovery, capture, slow    -1.175 ns       met
Hold, fast                 -0.096 ns       +0.020 ns
Slew misses, slow          43              30
Capacitance misses, slow   45              40
Clock slew, typical        0.51 ns, 6      0.507 ns, 9
core_clk insertion, slow   2.931 ns        2.926 ns
Trunk segments narrow      205 of 2,360    205 of 2,397
Power                      74.65 mW        74.79 mW
Worst current density      65.7%           65.9%
Wire length                3,834,690 um    3,838,310 um
=========================  ==============  ==============

Sign-off finds no failing item; the open ones are the port rows of the
routing check (tool), setup on one endpoint by 49 ps, clock slew at 9
register pins, and 30 slew and 40 capacitance misses, some of them on SRAM
data pins at the typical and fast corners. The project's own checks pass
but for the trunk's pin-access stubs: 205 segments of 0.2 um Metal2 where
the router tapers the trunk rule to reach a cell pin. This OpenROAD build
has no command to turn the taper off per net.

The third pass (stage 5_8) then ran on run u's second pass: it gave 9
register groups clock buffers of their own and buffered 2 weak drivers, but
its repair ended at -0.063 ns before routing, and antenna repair left one
net over the rule after three rounds. It was not taken to the final
database, and the routed database stays the second pass (Makefile).

Run w: the third pass, with the electrical misses buffered
----------------------------------------------------------

Run v's 5_7 log shows why its electrical misses stood: repair_design found
64 slew and 78 capacitance misses on the extracted wires, inserted 8
buffers and reported none left (``Remaining 0``), because it judges each
net by its own Steiner estimate, not by the routed wire that the SPEF
holds, and the nets it buffers then have no parasitics at all
(EST-0027). Its setup repair failed on the last path the same way
(RSZ-0075 on every driver), where an ``sg13g2_o21ai_1`` drove 60 fF with a
0.9996 ns edge, just under the second pass's 1.0 ns buffering threshold.

The third pass (stage 5_8, flow of this commit) now also buffers each pin
that the extracted wires put over its limit, or within 10% of it, at either
loaded corner: a buffer beside an SRAM input, one after a driver, and one
at the middle of other loads over the limit; clock nets are left to the
clock passes. The buffers are kept from the setup repair, which would take
them out again on its estimate. From 0.8 ns it also buffers weak drivers
on failing paths, and the registers whose clock pin sees more than 0.15 ns
at the slow corner get a clock buffer of their own. On run u's second
pass it added 9 clock-pin buffers, 113 electrical buffers (46 after drivers,
33 of them SRAM outputs, and 67 before SRAM inputs) and 3 driver buffers.
A first try of the listing with a capacitance limit on the whole design
took in 148 outputs of large buffers, the clock tree's among them, whose
Liberty limits run to 2.4 pF: only the SRAM outputs now get a tighter limit.

Antenna repair left one net in its first round (net3575 at fanout3562/A);
the second round, with a ratio margin of 50, cleared it. The same stage on
run u had kept stage[78] over the rule through three rounds at a margin of
20.

Run w is that database through ``make signoff`` (records in
runs/signoff_w):

=========================  ==============  ==============
Figure (sign-off)          Run v           Run w
=========================  ==============  ==============
Verdict                    OPEN, 25 pass   FAIL, 25 pass
Setup, func, slow          -0.049 ns, 1    +0.139 ns
Hold, fast                 +0.020 ns       +0.005 ns
Slew misses, slow          30              0
Capacitance misses, slow   40              4 (SRAM outputs)
Misses, typical and fast   SRAM pins       none
Clock slew, typical        0.507 ns, 9     none over 0.15
core_clk insertion, slow   2.926 ns        2.948 ns
Trunk segments narrow      205 of 2,397    223 of 2,433
Power                      74.79 mW        74.87 mW
Wire length                3,838,310 um    3,838,010 um
=========================  ==============  ==============

The verdict is FAIL only because the pending rows for slack and clocks were
still listed while nothing failed under them ("nothing fails under the
pending row: remove the row"). Four SRAM outputs that the pass had left
under 57.6 fF on the second pass's routes ended between 64 and 70.3 fF
once every wire was routed again: bs_b2 A_DOUT[63] (70.29 fF), bs_a1
A_DOUT[13] (69.05 fF), bs_a4 A_DOUT[52] and bs_b4 A_DOUT[54].

Two of the project's items failed in that ``make signoff`` for a reason of
the run's own folder, which was set up by hand from run u's stages and
lacked reports/scan_chains.txt and reports/floorplan_size.txt that the scan
and floorplan stages write: the scan shift and floorplan checks stopped on
the missing files. With the two reports copied from run u, whose stages
made them, both passed on run w's final database (runs/signoff_w/scan_shift.txt).

Run x: the fourth pass
----------------------

The fourth pass (stage 5_9, flow of commit 97d2342, 8 threads) ran the
third pass's repairs again on run w's routes, with a 15% margin on the SRAM
outputs. Its first try stopped in the second antenna round: the antenna
report names a net with the escapes that the database keeps in its name
(``u_core.u_band_store.stage\[76\]``), and the stage looked it up without
them. It now looks the name up as written first. Run again, the pass added
35 buffers (the four SRAM outputs over their limit and 28 SRAM inputs
within 15% of theirs, among them) and 17 hold buffers; antenna repair took
two rounds. Run x is that database through ``make signoff`` (records in
runs/signoff_x):

=========================  ==============  ==============
Figure (sign-off)          Run w           Run x
=========================  ==============  ==============
Verdict                    FAIL, 25 pass   OPEN, 27 pass
Setup, func, slow          +0.139 ns       +0.135 ns
Hold, fast                 +0.005 ns       +0.054 ns
Slew misses, slow          0               0
Capacitance misses, slow   4 (SRAM)        4
Clock slew, typical        none over       none over
core_clk insertion, slow   2.948 ns        2.960 ns
Trunk segments narrow      223 of 2,433    217 of 2,392
Power                      74.87 mW        74.87 mW
Wire length                3,838,010 um    3,837,030 um
=========================  ==============  ==============

The four SRAM outputs of run w pass; four other pins now miss by a little:
load_slew10754/X (315.2 fF against 300), wire11169/X (305 fF), and two
SRAM outputs, cb1 A_DOUT[61] and bs_a2 A_DOUT[15], just over 64 fF. None
was over its limit, or within the margin, on run w's routes. Every pass
routes every wire again in detail, and the new routes move wires enough
that a pin close to its limit can end over it: SRAM outputs grew by up to
22% from one pass to the next. Routing only the changed nets over the kept
wires is what cut the trunk's wires in run m, so the remedy tried next is
to list the misses on wires heavier than extracted.

All the project's own checks pass on run x but the trunk-width check (217
of 2,392 segments, pin-access tapers). The detailed router makes those
tapers within three tracks of each pin that a net with a non-default rule
reaches (its AUTO_TAPER_NDR_NETS setting, read in OpenROAD's source);
neither this build's Tcl commands nor its Python module expose the
setting.

Run y: the fourth pass on heavier wires
---------------------------------------

Run y ran the fourth pass again on run w's third pass (flow of commit
ee56c4f, 8 threads), listing the misses at the limits themselves on
slow-corner wires 20% heavier than extracted. It added 94 electrical
buffers (66 after drivers, 26 of them SRAM outputs, and 28 before SRAM
inputs). Its first try stopped in hold repair (RSZ-3009, "insertBufferBeforeLoads:
no loads specified") where a hold miss ended behind one of those buffers,
which are kept from change during the repairs; the hold repair now runs
again with them released. Run again, it added 19 hold buffers, but antenna
repair put 38 diodes in, found 7 nets over the rule after the first round,
and left u_core.u_band_store.stage[78] over it after all four rounds, as
the third pass had on run u. Run y is that database through
``make signoff``:

=========================  ==============  ==============
Figure (sign-off)          Run x           Run y
=========================  ==============  ==============
Verdict                    OPEN, 27 pass   FAIL, 26 pass
Setup, func, slow          +0.135 ns       +0.047 ns
Hold, fast                 +0.054 ns       +0.002 ns
Capacitance misses, slow   4               0
Slew misses, slow          0               1 (0.5955 ns at 0.5952)
Antenna                    none            1 net, ratio 271.76 at 200
Power                      74.87 mW        74.88 mW
Cell area                  1,024,672 um2   1,026,275 um2
=========================  ==============  ==============

The capacitance misses are gone, but the route broke the antenna rule on
one net, and one SRAM input (ofifo A_DIN[23]) missed its slew limit by
0.3 ps; setup and hold lost most of their margin. An antenna break is worse
than run x's capacitance misses of up to 5%, so run x stays the run of
record, and the Makefile's fourth pass keeps run x's settings (the listing
on heavier wires stays in flow/eco_route.tcl behind ECO_WIRE_MARGIN). This
is the third attempt on the electrical misses (a 10% margin in run w, 15%
in run x, heavier wires in run y) that left some: every pass routes every
wire again in detail, which moves wires enough to put a pin near its limit
over it, and routing only the changed nets over kept wires cut the trunk's
wires in run m. The misses stay on the pending list with run x's figures.

Run z: a last pass over kept wires
----------------------------------

Each of the four passes routes every wire again in detail, so a pin that a
pass leaves just under its limit can end over it. A fifth pass, stage
5_10_eco (flow/eco_spot.tcl), changes only the pins that miss and routes
only the nets that it changes. It lists the slew and capacitance misses on
slow-corner wires 5% heavier than extracted, with the SRAM outputs held to
64 fF, sizes a weak buffer up fourfold (sg13g2_buf_1 to sg13g2_buf_4, whose
limit is 1.2 pF instead of 0.3 pF), and puts an sg13g2_buf_4 beside any
other driver and beside each load with a slow edge. A buffer beside an SRAM
output leaves the macro a short stub. Neither repair_design nor
repair_timing runs, so nothing else changes.

On run x's routes the pass resized load_slew10754 and wire11169, which
drove 315.2 fF and 305 fF from an sg13g2_buf_1, and added 13 buffers: ten
after SRAM outputs, two after registers and one before an SRAM input
(bs_b2 A_BIST_EN). 32 nets changed.

A first trial routed those nets in detail over all the kept wires. The
router again cut the trunk: 98 of its 193 nets came out more than 5% shorter
than before (clknet_5_10_0_core_clk_pad_regs 195.3 um of 343.1 um), and the
stage stopped there. The pass now takes the trunk's wires off as well and
routes them afresh with the rule. The second trial (3 threads) ended with
no antenna net after one round of repair, and the router moved the wires
of 37 kept signal nets besides the trunk. Run z is that database through
``make signoff`` (records in runs/signoff_z):

=========================  ==============  ==============
Figure (sign-off)          Run x           Run z
=========================  ==============  ==============
Verdict                    OPEN, 27 pass   OPEN, 28 pass
Setup, func, slow          +0.135 ns       +0.135 ns
Hold, fast                 +0.054 ns       +0.046 ns
Capacitance misses, slow   4               0
Slew misses, slow          0               0
Antenna                    none            none
core_clk insertion, slow   2.960 ns        2.958 ns
Trunk segments narrow      217 of 2,392    236 of 2,740
Power                      74.87 mW        74.88 mW
Cell area                  1,024,672 um2   1,024,880 um2
Wire length                3,837,030 um    3,837,798 um
=========================  ==============  ==============

The electrical check passes at every corner in every mode, which closes
the pending row. The first sign-off of the database still carried that
row and failed on it alone ("nothing fails under the pending row"); the
row was removed and sign-off run again with the records.

The trunk routed afresh has more segments, and 236 of its 2,740 are under
twice the minimum width. A probe of the final database found every one of
them 0.2 um wide, at most 3.34 um long, and with an end within 1.02 um of a
cell on its net, which are the router's pin-access tapers again.

Rebuild from a clean checkout
-----------------------------

``make signoff`` at 8 threads in a clean checkout of commit 6f52002, whose
flow differs from run z's only in comments, rebuilt every stage from
synthesis. Its 5_9_eco.odb has the same checksum as run x's, its
5_10_eco.odb the same as run z's (made there at 3 threads), and its final
netlist is the same file. The extracted SPEF differs only in its date line.
Its sign-off verdict is SIGNOFF OPEN with 29 items passing: run z's 28
and the record item, which found every figure within its tolerance of
runs/signoff.csv as run z wrote it (setup +0.135309 ns and hold +0.046386
ns exactly). The project's own checks gave the same results as on run z,
the trunk-width check failing on the same 236 segments. Records in
runs/signoff_rebuild.

Run t: the trunk at full width, a failed attempt
------------------------------------------------

The trunk-width check fails on runs x and z on the detailed router's
pin-access tapers: within three tracks of each cell pin that a net with a
non-default rule reaches, the router draws the wire at the layer's minimum
width (its AUTO_TAPER_NDR_NETS setting, which this OpenROAD build exposes
in neither Tcl nor Python). In the DEF these paths carry the TAPER keyword.

runs/tools/trunk_widen_probe.py writes each trunk net's wire again with the
clock_trunk rule on every path, so that the tapers come out at the rule's
0.4 um. The Python binding cannot read a wire's patch rectangles
(``dbWireDecoder.getRect`` takes output arguments), so the probe takes them,
in the wire's order, from the RECT statements of a DEF written from the
same database (runs/tools/trunk_list.tcl, now flow/trunk_list.tcl). A first try that dropped the
1,380 patches left 1,185 Min Area markers in the router's own checker
(``drt::check_drc``). With the patches carried over, that checker found the
same 12 Metal Spacing markers on trunk nets as on run z's unchanged
database and no other, and no trunk segment was under twice the minimum
width.

Run t is run z's fifth pass through the probe, as a stage 5_11_trunk of the
Makefile of that trial, and ``make signoff`` (8 threads). Sign-off's
routing check failed it:

::

    FAIL  routing      4 of 6 items passed, 639 s
            fail rules/Metal_Spacing/Metal2: 98 in .../routing/violations.txt:
            _03644_ and clknet_4_8_0_core_clk_pad_regs at 1759.870 2141.188 um, ...

and the kit's DRC deck failed it on the GDS too, with 62 markers of M2.b
(Metal2 space 0.21 um) and 8 of M2.e (0.24 um beside a wide line). All 98
routing markers are on Metal2 between a widened trunk net and another net,
43 pairs in all (11 between _23846_ and the gated clock of transpose row 7).
The router tapers there because a full-width wire does not fit beside the
neighbouring wires at the pin, and ``drt::check_drc`` does not report those
spacings on a database read afresh. Run t is therefore a failed attempt: the
stage is not in the flow, the probe stays in runs/tools, and run z stays
the run of record. This is the third attempt on the trunk width that has
missed, after the rule given back to the trunk before every detailed route
(runs x and earlier) and the trunk routed afresh over kept wires in the
fifth pass (run z). What limits it is the room at the pins. A fix would need the
router itself to keep the rule at the pins, or the neighbours moved away
before the trunk is widened. Its other items passed (28, LVS among them, with setup +0.136 ns and hold
+0.052 ns), and the project's trunk-width check passed on it (2,740
segments, none narrow), which is what the layout rules forbid here.
Records in runs/signoff_t.

Runs za and zc: the trunk widened around held wires
---------------------------------------------------

A fourth attempt on the trunk width keeps run t's rewrite of the tapers at
full width, and moves the neighbours instead of the trunk. Stage
5_11_trunk (flow/trunk_width.py, with flow/trunk_list.tcl for the trunk's
names and the DEF that holds its patches) does, on run z's 5_10_eco:

1. writes each trunk wire again with the clock_trunk rule on every path,
   but for the tapers in a zone (below), and lists the segments that grew;
2. lists every other net with a wire or via on a grown segment's layer
   within 0.5 um of it (TRUNK_HALO; Metal2's widest spacing rule, M2.e, is
   0.24 um);
3. holds the trunk: each trunk net's wire is detached from it, the net is
   made special, and the wire's segments, vias and patches stand as its
   special wires, so that the router keeps clear of them and cannot taper
   them again;
4. takes the listed nets' wires off and routes them in detail for 20 of
   the router's iterations (TRUNK_ITERATIONS) over every other kept wire;
5. gives the trunk its own wires back and checks that they did not change.

Where a pass leaves a router marker, its box grown by 1 um (TRUNK_ZONE)
becomes a zone, and the next pass starts again from 5_10_eco with the
tapers in every zone left as the router drew them; the Makefile stops
after four passes (TRUNK_PASSES). A clean pass then repairs antennas with
the trunk held and places the fill cells.

Three things were found on the way. The router reads the guides of a held
net and stops on them (DRT-0218 on core_clk_core and two leaf nets), so
the held nets' guides are cleared; no later stage routes the trunk. In a
Python session the router runs on one thread unless set_thread_count is
given (cpu time equal to elapsed time in the first trial). And a Tcl
command that fails inside the Python session only prints its error: the
filler call of run za failed that way (STA-0565) and the database was
written without fill, so the script's Tcl calls now stop on an error. A
trial whose second pass routed only the markers' nets over the first
pass's wires stalled at 35 markers and was stopped.

Run za (the stage without macro zones; fill placed by hand on its result,
then ``make signoff`` at 4 threads; records in runs/signoff_za): the first
pass grew 236 segments, routed 47 neighbours and left 19 markers; the
second, with 19 zones, kept 20 tapers, grew 220 segments, routed 40 nets
and left none, and one antenna net took a diode. Sign-off failed it:

::

    FAIL  routing      4 of 6 items passed, 1383 s
            fail rules/Metal_Spacing/Metal2: 20 in .../routing/violations.txt:
            clknet_2_0_1_core_clk_pad and inst:u_core.u_band_store.bs_a1.u_sram at 826.395 856.555 um, ...
    FAIL  drc          3 of 4 items passed, 1957 s
            fail rule/M2.b: 14 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (824.87, 856.47) ...

Every marker lies at an SRAM clock pin on the trunk (A_CLK or A_BIST_CLK
of bs_a0, bs_a1, bs_a4, bs_b1, cb0, cb1 and the output FIFO): a taper
widened there comes within 0.21 um of the macro's next pin or of the net
on it. The router judges neither, since the held wire and the macro's pins
are both fixed to it. The other 28 items passed, LVS and timing among them
(setup +0.136 ns, hold +0.052 ns), and the trunk-width check found 16 of
2,740 segments narrow.

The stage therefore also keeps, from the first pass on, the tapers within
1 um of each of the trunk's 14 macro pins. Run zc is the committed stage
on run z's 5_10_eco (8 threads): the first pass kept 17 tapers, grew 222
segments, routed 38 nets and left 17 markers; the second, with 31 zones,
kept 32 tapers, grew 211 segments, routed 31 nets and left none, and one
antenna net took a diode.
Run zc is that database through ``make signoff`` (8 threads, with
``--record``; records in runs/signoff_zc, the stage's pass lines and zones
in runs/signoff_zc/trunk_stage.txt):

=========================  ==============  ==============
Figure (sign-off)          Run z           Run zc
=========================  ==============  ==============
Verdict                    OPEN, 28 pass   OPEN, 28 pass
Routing markers, DRC       none            none
Setup, func, slow          +0.135 ns       +0.136 ns
Hold, fast                 +0.046 ns       +0.052 ns
Electrical misses          none            none
Antenna                    none            none
core_clk insertion, slow   2.958 ns        2.946 ns
Trunk segments narrow      236 of 2,740    25 of 2,740
Power                      74.88 mW        74.87 mW
Cell area                  1,024,880 um2   1,024,886 um2
Wire length                3,837,798 um    3,837,813 um
Current density, worst     65.5% (VSS)     65.2% (VSS)
=========================  ==============  ==============

The only open item is routing's top_layer, the tool row. The record item
wrote runs/signoff.csv from run zc. The project's checks pass but for the
trunk width: 25 segments, all 0.2 um tapers that the stage left in a zone
(18 within 2 um of the trunk's SRAM clock pins, and 7 on three gated-clock
nets of the band store and the transpose where the first pass left
markers). Run zc becomes the run of
record. This fourth attempt cut the narrow segments from 236 to 25 but did
not close the item, which stays open with run zc's figure. What limits it
now is the room at those pins: at an SRAM's clock pin the next pin is
0.21 um away, and at the others a neighbour's pin access sits beside the
taper. Closing it would need those neighbouring cells moved apart by
placement, which the routed database no longer allows without routing
their nets again. (Run z's current-density row in the README gave the
VDD figure, 64.7%; the worse rail, VSS, had 65.5%.)
