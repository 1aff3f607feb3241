# Dalimarsh-VENC

Dalimarsh-VENC is an HD intra video encoder for studio camcorders. It takes
1080-line interlaced 4:2:2 video as 20-bit words at 74.25 MHz, transforms each
field in 8x8 blocks, chooses one quantizer step for each segment of five
macroblocks so that the segment fits 3,600 bits, and sends fixed-length sync
blocks on an 8-bit bus at 37.125 MHz. The chip, `venc_chip`, is one flat level
in IHP SG13G2: an 80-pad ring, 13 SRAM macros and about 33,000 logic cells,
with the core clock at 115 MHz at the slow corner.

![Final venc_chip](runs/signoff_z/6_final.png)

The picture is the final database of run z (flow of commit 1670356, cells
only, wires not drawn): band store in the south-west, two columns of five
macros with a 200 um gap between them, coefficient buffers on the north
edge, output FIFO on the east edge. Each colour is one unit. The same
picture drawn from run zc's final database came out byte for byte the
same, since the trunk stage moves no cell.

## Status

The design is **not signed off**. The whole `signoff run` of record is run
zc (flow of commit 0edf919, RTL of c3354bc; records in runs/signoff_zc and
runs/route.rst): the floorplan with a 200 um gap between the band store's
columns and 90 um channels, routing, four timing ECO passes on the routes,
each routing every wire again in detail, a fifth pass that mends the last
electrical misses and routes only the nets that it changes and the clock
trunk, stage 5_11_trunk, which widens the trunk's pin-access tapers and
routes the nets beside them afresh around the held trunk, the final
database, GDS with seal ring and fill, and sign-off in all four modes at
the three corners. Its verdict is SIGNOFF OPEN: 28 items pass, none fails,
and one is open on the pending list (signoff/pending), a fault of the
command. One of the project's own checks, the trunk width, fails on 25
segments and is listed there too. RTL freeze is declared at commit
c3354bc: later RTL changes need a reason from a report, a review or a
failing test.

Run zc was made from run z's fifth pass (5_10_eco.odb, which the clean
rebuild below made again bit for bit) through the stage of commit 0edf919
and every later stage, in a build folder set up by hand; a clean rebuild of
commit 0edf919 itself has not been run. `make signoff` in a clean checkout
of commit 6f52002 (8 threads, the flow of run z but for comments) rebuilt
every stage from synthesis: its routed databases and final netlist are
identical to run z's, and its sign-off verdict was SIGNOFF OPEN with 29
items passing, the record item among them (runs/signoff_rebuild,
runs/route.rst). CI (`.ci/run` in a clean clone with an empty HOME) passed
on commit 64244a3; the trunk stage is not part of CI's flow.

A fifth attempt at the trunk width, run s3 (runs/signoff_s3,
runs/route.rst), gave the SRAM clock pins on the trunk leaf nets of their
own in the third ECO pass and let the trunk stage move the cells beside
its markers. It left no narrow trunk segment, but sign-off failed it:
routing found three Metal2 spacing markers and the kit's deck two of M2.b,
all notches within two widened trunk nets (SIGNOFF FAIL, 27 items passing).
Both steps stay in the flow, off by default (`SRAM_CLOCK_SPLIT = 0`,
`TRUNK_NUDGE = 0` in flow/config.mk), which is run zc's flow: the last
ECO pass of this commit, rerun on run z's fourth, made run zc's
5_10_eco.odb again byte for byte; a rerun of the trunk stage had not
finished at this commit. A clean clone of commit 680bd3d rebuilt the flow from
synthesis through the second ECO pass, and its 5_7_eco.odb is run x's,
the input of run s3 and of run z's later passes.

Passed in run zc: lock, design, bench (17 of 17), coverage, mutants, size,
structure, gate-level runs on the final netlist (BIST of all 13 macros with
stuck cells included), equivalence, RTL against netlist, crossings,
placement, macros, grid, power (74.87 mW), IR drop (0.64% on the worse
rail), corners, SDC checks, constraints, exceptions, antennas, parasitics,
DRC with the density rules, LVS, the goal on segment cycles, setup and hold
in every mode (setup +0.136 ns at the slow corner, hold +0.052 ns at the
fast corner), clock slew, and slew, capacitance and fanout at every corner.
Sign-off wrote runs/signoff.csv from it.

Open, each a row of signoff/pending:

- routing, top_layer (tool): sign-off counts the ports, which are the bond
  pads on TopMetal2, as nets above Metal5; `make check-routing`
  (checks/routing_layers.py) stands in for it and passes: every signal and
  clock wire is on Metal1 to Metal5, and every port pin above Metal5 lies on
  a bond pad. Tried again with signoff 1.6d on runs v, w, x and z, once
  more on run z in a later session, and it fails the same way on run zc,
  tried again on run zc and on run s3 in a later session;
- the project's trunk-width check: 25 of 2,740 core clock trunk segments
  are under twice the minimum width (run zc), all 0.2 um pin-access tapers
  that the detailed router draws within three tracks of a cell pin (its
  AUTO_TAPER_NDR_NETS setting, exposed in neither this OpenROAD build's Tcl
  commands nor its Python module). Stage 5_11_trunk widens the other 211
  and routes their neighbours afresh, but leaves narrow the tapers at the
  trunk's SRAM clock pins (18 segments), whose next pins stand 0.25 um
  away (the README said 0.21 um before, which is the spacing rule), and
  those where its first pass left router markers beside a neighbour's pin
  access (7 segments on three gated-clock nets); widened at the SRAM pins
  they broke sign-off's spacing rule in run za. Five attempts have missed
  (runs/route.rst: the rule given back before each route, the trunk routed
  afresh in run z with 236 narrow, run t's full-width rewrite, run zc's
  stage, and run s3, whose SRAM clock pins left the trunk and whose trunk
  had no narrow segment but three Metal2 notches), so the item stays open
  with run zc's figure. What limits it now is that the trunk stage's
  router does not see a notch within a held trunk net; a sixth attempt
  would check the released trunk as sign-off does, from a database read
  back from DEF, and keep the tapers near each notch narrow.

| Target | Requirement | Measured in run zc |
|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size |
| Setup, slow corner | no negative slack | met, worst +0.136 ns in func, capture and mbist (run v: -0.049 ns); recovery met |
| Hold | no negative slack | met, worst +0.052 ns at the fast corner |
| Insertion delay | 3.5 ns pad to flop | passes: core_clk 2.946 ns at the slow corner, vid_clk and sys_clk under it (checks/insertion_delay.tcl) |
| Core clock trunk | twice minimum width | 25 of 2,740 segments under twice the minimum width, all pin-access tapers at SRAM clock pins and three clock gates (open; run z: 236; run s3: none, but three Metal2 notches failed sign-off) |
| Routing | no DRC, signals on Metal1 to Metal5 | no open net, no rule marker; signal wires on Metal1 to Metal5 only (checks/routing_layers.py), ports on the bond pads on TopMetal2 |
| Antennas | none | none |
| DRC, LVS | kit deck with density; LVS clean | both pass |
| Electrical, clock slew | limits of the libraries | pass at every corner in every mode (run x: 4 capacitance misses at the slow corner); clock slew passes |
| IR drop | 1.6% per rail | passes: worst rail 0.64% (signoff ir) |
| Current density | under 60% of DC limits at 1.25 x power | passes, worst 65.2% of the derated limit on Metal1 of VSS (checks/current_density.py; run z's row gave 64.7%, its VDD figure, where VSS had 65.5%) |
| Utilization | 53%, square core | 53.90% in run zc's final database (signoff's figure), core 2,328.48 um square, die 3,092.04 um |
| Scan | five chains, shift exactly | all five chains (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on run zc's final netlist (`make check-scan`) |
| Reset | control outputs known after reset | passes on the final netlist |

What changed since run z (runs/route.rst): stage 5_11_trunk takes run z's
fifth pass, writes each trunk wire again with the trunk rule on every
pin-access taper, holds the trunk as special wiring and routes the 31 to
38 nets beside the widened tapers afresh around it. A pass that leaves a
router marker makes the next one start again with the tapers near it left
narrow; the tapers at the trunk's SRAM clock pins are left narrow from the
start, since widened there they broke the spacing rule to the macro's next
pin (run za). Run zc needed two passes. The narrow trunk segments fell
from 236 to 25. The other figures moved little: setup +0.5 ps, hold
+5.6 ps, core_clk insertion -12 ps, cell area +6 um2 (one antenna diode),
power -0.01 mW.

## Running it

You need the tools installed on the machine: `signoff` (the project's sign-off
command), OpenROAD, Yosys with read_slang, Verilator 5, KLayout, Python 3 with
NumPy, GNU make, and the IHP SG13G2 PDK under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and the generated cases, runs
`signoff run signoff/venc_chip.toml --only lock,design,bench,coverage,mutants`,
then the flow from synthesis through placement with its checks
(`make ci-flow`, which ends with `signoff run --early` on the placed
database), and the scan shift and reset simulations on the placed netlist.
It takes about 12 minutes on 8 threads.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages into build/venc_chip |
| `make cts`, `make route` | Clock tree, and routing through the ECO, the reroute, five ECO passes on the routes and the trunk stage |
| `make final`, `make views`, `make gds`, `make handoff` | Final database, SPEF, LEF, Liberty, GDS |
| `make signoff` | Whole sign-off run and the project's own scripts |
| `make model-cases` | Regenerates tests/cases from the reference model |
| `make check-scan`, `make check-reset` | Netlist checks, on `ODB=` or `NETLIST=` |
| `make check-insertion`, `make check-current`, `make check-routing` | Insertion delay and trunk width, supply current density, routing layers, on the final database |
| `make image` | Picture of the placed design |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the chip, one module per file |
| tb/ | Self-checking testbench and SRAM models with stuck cells |
| checks/ | The project's own netlist checks |
| model/ | Bit-exact reference model and the case generator |
| tests/cases/ | Generated stimulus and expected output |
| flow/ | Synthesis, floorplan, scan, placement scripts and the constraints by mode |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, floorplan, integration notes, design review |
| runs/ | Run records, reports and pictures |
