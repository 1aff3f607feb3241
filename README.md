# Dalimarsh-VENC

Dalimarsh-VENC is an HD intra video encoder for studio camcorders. It takes
1080-line interlaced 4:2:2 video as 20-bit words at 74.25 MHz, transforms each
field in 8x8 blocks, chooses one quantizer step for each segment of five
macroblocks so that the segment fits 3,600 bits, and sends fixed-length sync
blocks on an 8-bit bus at 37.125 MHz. The chip, `venc_chip`, is one flat level
in IHP SG13G2: an 80-pad ring, 13 SRAM macros and about 33,000 logic cells,
with the core clock at 115 MHz at the slow corner.

![Final venc_chip](runs/signoff_s9/6_final.png)

The picture is the final database of run s9, drawn by flow/image.py from
its 6_final.def (cells only, wires not drawn): band store
in the south-west, two columns of five macros with a 200 um gap between
them, coefficient buffers on the north edge, output FIFO on the east edge.
Each colour is one unit. It came out byte for byte the same as the
pictures of runs s5 and z: the cells that later passes added or moved do
not show at this scale.

## Status

The design is **not signed off**. The whole `signoff run` of record is run
s9 (RTL of c3354bc; records in runs/signoff_s9 and runs/route.rst): the
floorplan with a 200 um gap between the band store's columns and 90 um
channels, routing, four timing ECO passes on the routes, each routing every
wire again in detail (the third also gives the SRAM clock pins that hang on
the core clock trunk a leaf net of their own), a fifth pass that mends the
last electrical misses, gives a diode beside its pin to each SRAM input
whose cumulative antenna ratio comes within 10% of the limit, and routes
only the nets that it changes and the clock trunk, stage 5_11_trunk, which
widens the trunk's pin-access tapers, fills with the net's own metal each
notch that a widened taper leaves within its net, and routes the nets
beside them afresh around the held trunk, the final database, GDS with
seal ring and fill, and sign-off in all four modes at the three corners.
Its verdict is SIGNOFF OPEN: 29 items pass, none fails, and one is open on
the pending list (signoff/pending), a fault of the command. Every one of
the project's own checks in `make signoff` passes, the core clock trunk's
width included, and a stricter copy of the kit's antenna deck finds no
marker in its GDS. RTL freeze is declared at commit c3354bc: later RTL
changes need a reason from a report, a review or a failing test.

How run s9 was made: it is run s5 with a new last ECO pass. A copy of run
rebuild2_s5's build folder, whose databases up to 5_9_eco.odb are run s5's
byte for byte, went through `make signoff MACRO_DIODES=4` (7 threads) with
the flow of commit 141af49, from the last ECO pass to sign-off; the setting
is the default from the commit after. That pass judges every SRAM input
by the routed cumulative antenna ratio that OpenROAD's check_antennas reads
plus the pin's own ratio from the SRAM LEF, which check_antennas leaves
out (flow/macro_antenna.tcl). On run s5's fourth pass it found four pins
within 10% of the limit of 200, one over it (A_CLK of
u_core.u_coef_buf.cb1.u_sram at 213.98), gave each a diode beside it, and
routed 25 nets again where run s5's pass had routed 21; after its antenna
rounds no SRAM input was over the limit by that sum, and on the final
database none is within 10% of it (runs/signoff_s9, last_pass.txt and
macro_antenna.txt).

Run rebuild_s9 made run s9 again from committed files: `make signoff`
(8 threads) in a clean clone of commit 0d15c86 from synthesis through the
fourth ECO pass, whose databases are run s5's byte for byte, then, with
the clone moved to commit d6e5a0b (whose earlier stages differ only in
comments, so their outputs were marked current with `make -t`), from the
last ECO pass on, in about 4 hours in all beside other runs. Its
5_10_eco.odb, 5_11_trunk.odb, 6_final.odb, 6_final.def, 6_final.gds and
6_final.v are run s9's byte for byte, its sign-off gave SIGNOFF OPEN with
the same 29 items passing (the record item against run s9's
runs/signoff.csv) and every figure of run s9 but the simulation's run
time, and every project check in `make signoff` passed
(runs/signoff_rebuild_s9).

Run rebuild2_s9 made it once more, in one `make signoff` (8 threads) in a
clean clone of commit ea1cc65, from synthesis to sign-off in about 4
hours beside other runs, with no database set up by hand: its databases,
DEF, GDS and netlist are run s9's byte for byte, its sign-off gave
SIGNOFF OPEN with the same 29 items passing and every figure of run s9
but the simulation's run time, and every project check in
`make signoff` passed (runs/signoff_rebuild2_s9).

How run s5 was made, and how it was rebuilt: run s3 took run x's
5_7_eco.odb through the flow of commit c3fad31 with the SRAM clock split
on (7 threads, build folder set up by hand); run s4 is run s3's
5_10_eco.odb through the trunk stage of commit 5229077, and run s5 is the
same database through the trunk stage of commit 829c8d8 with
`SRAM_CLOCK_SPLIT = 1`, `TRUNK_NUDGE = 2` and `TRUNK_NOTCH = 2`
(7 threads), the defaults from that commit on. Run rebuild2_s5 was a
single `make signoff` (8 threads) in a clean clone of commit 3ab68d2,
from synthesis to sign-off in about 3 h 40 min: its databases, DEF, GDS
and netlist are run s5's byte for byte, its sign-off gave SIGNOFF OPEN
with the same 29 items passing and every figure of run s5 but the
simulation's run time, and every project check in `make signoff` passed
(runs/signoff_rebuild2_s5; an earlier rebuild in two steps,
runs/signoff_rebuild_s5, gave the same). CI (`.ci/run` in a clean clone
with an empty HOME) passed on commit a71dd45 (6 threads, about 14
minutes), on commit 52b66c6 (8 threads, about 10 minutes), on commit
0d15c86 (6 threads, about 10 minutes), on commit 80a792e (6 threads,
about 12 minutes), on commit ff086cf (6 threads, about 12 minutes), on
commit 74e786e (6 threads, about 10 minutes), on commit a3d4696
(6 threads, about 11 minutes), on commit 1ccd812 (6 threads, about
11 minutes), on commit dadb6c6 (6 threads, about 10 minutes) and on
commit a38cd45 (6 threads, about 10 minutes);
neither the last ECO pass nor the trunk stage is part
of CI's flow.

Passed in run s9: lock, design, bench (17 of 17), coverage, mutants, size,
structure, gate-level runs on the final netlist (BIST of all 13 macros with
stuck cells included), equivalence, RTL against netlist, crossings,
placement, macros, grid, power (75.04 mW), IR drop (0.64% on the worse
rail), corners, SDC checks, constraints, exceptions, antennas, parasitics,
DRC with the density rules, LVS, the goal on segment cycles, setup and hold
in every mode (setup +0.172 ns at the slow corner, hold +0.029 ns at the
fast corner), clock slew, slew, capacitance and fanout at every corner,
and the record item against run s5's figures in runs/signoff.csv (19 of
19) in the first of its two sign-off runs; the second, with `--record`,
gave the same 133 figures but the simulation's run time and wrote
runs/signoff.csv from run s9.

Open, the one row of signoff/pending:

- routing, top_layer (tool): sign-off counts the ports, which are the bond
  pads on TopMetal2, as nets above Metal5; `make check-routing`
  (checks/routing_layers.py) stands in for it and passes: every signal and
  clock wire is on Metal1 to Metal5, and every port pin above Metal5 lies on
  a bond pad. Tried with signoff 1.6d on runs v, w, x, z and zc, again on
  runs zc, s3 and s4 in a later session, on runs s4 and s5 in the session
  after, on run s5 in each of the next two, on runs s5 and s9 in the
  session after those, and on run s9 in each of the next six: it fails the
  same way. Sign-off's own help for the
  routing item says that ports count too, so the item judges the bond pads
  as it is written, and no chip with a pad ring on TopMetal2 can pass it.

| Target | Requirement | Measured in run s9 |
|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size |
| Setup, slow corner | no negative slack | met, worst +0.172 ns (run s5: +0.175 ns; run zc: +0.136 ns; run v: -0.049 ns); recovery met |
| Hold | no negative slack | met, worst +0.029 ns at the fast corner (run s5: +0.028 ns) |
| Insertion delay | 3.5 ns pad to flop | passes: core_clk 2.876 ns at the slow corner, vid_clk and sys_clk under it (checks/insertion_delay.tcl) |
| Core clock trunk | twice minimum width | passes: 0 of 2,515 segments under twice the minimum width at every corner, the pins of all 193 trunk nets joined without patches, 9 notch patches not judged (run s5: 0 of 2,519; run s4: 16 narrow; run zc: 25) |
| Routing | no DRC, signals on Metal1 to Metal5 | no open net, no rule marker; signal wires on Metal1 to Metal5 only (checks/routing_layers.py), ports on the bond pads on TopMetal2 |
| Antennas | none | none in sign-off, in the kit's deck and in a stricter copy of it (run s5: one SRAM gate at 214.3 against 200 in the stricter copy) |
| DRC, LVS | kit deck with density; LVS clean | both pass |
| Electrical, clock slew | limits of the libraries | pass at every corner in every mode (run x: 4 capacitance misses at the slow corner); clock slew passes |
| IR drop | 1.6% per rail | passes: worst rail 0.64% (signoff ir) |
| Current density | under 60% of DC limits at 1.25 x power | passes, worst 65.9% of the derated limit on Metal1 of VSS (checks/current_density.py; run zc: 65.2%) |
| Utilization | 53%, square core | 53.90% in run s9's final database (checks/floorplan), core 2,328.48 um square, die 3,092.04 um |
| Scan | five chains, shift exactly | all five chains (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on run s9's final netlist (`make check-scan`) |
| Reset | control outputs known after reset | passes on the final netlist |

What changed since run s5 (runs/route.rst, "The cumulative ratio at SRAM
inputs"): four new diodes beside SRAM inputs and the nets that the last
pass routed again for them. Setup fell from +0.175 to +0.172 ns, hold rose
from +0.028 to +0.029 ns, cell area rose by 22 um2 and power by 0.003 mW,
and wire fell by 33 um (runs/signoff_s9/compare.txt).

The trunk-width check (checks/insertion_delay.tcl) judges the width of
every wire segment and counts the patches without judging them, 1,341 in
run s9, the router's own and the 9 notch patches. It also requires that
the pins of each trunk net be joined by the judged segments and vias
alone, so that a trunk drawn partly of patches fails; it passes on run
s9 at all three corners with none of the 193 trunk nets split
(runs/signoff_s9/insertion_delay.txt). It failed on a copy with one Metal5
trunk segment drawn as a narrow patch. A patch beside a judged segment
narrows nothing and is not measured.

Antennas at the SRAM inputs. A stricter copy of the kit's antenna deck,
which counts a diode only where it joins the gate at the layer being
judged or below (the recipe is in sign-off's notes on closing for this
kit), found one gate in run s5's GDS at a cumulative ratio of 214.3
against 200 from Metal2 up, inside u_core.u_coef_buf.cb1.u_sram behind its
A_CLK pin (traced by runs/tools/gate_trace.py), and finds none in run s9's
(runs/signoff_s9/antenna_strict.txt). The cause: the SRAM LEFs give each
input pin a gate area and the cumulative ratio that the macro's own metal
already gives that gate (ANTENNAMAXAREACAR, 21.09 on Metal2 for A_CLK),
and OpenROAD's check_antennas counts only the routed wires and leaves that
ratio out; its repair margin, moreover, applies to partial ratios only,
and the kit's rule on Metal2 and above is cumulative. It read that net at
192.89, and 192.89 + 21.09 = 213.98; on run s8 it read bs_a3's clock pins
at 196.89 and 196.77 on Metal3, where the stricter deck read 219.1 and
218.3, and the sum gives 217.98 and 218.72 (runs/signoff_s5 and
runs/signoff_s8, macro_antenna.txt). Three earlier attempts (runs s6, s7
and s8) were built on wrong readings of the cause: the first two on the
marker's x position, which lies in A_MEN's column, and all three on the
belief that the SRAM LEF has no antenna values, which a probe
(runs/tools/antenna_probe.tcl) also rested on; they are listed as failed
attempts in runs/route.rst. flow/macro_antenna.tcl is a step of the flow,
not a sign-off check: sign-off's antenna item passes on runs s5 and s9
alike.

Since run zc: the third ECO pass gives each trunk net that reaches an SRAM
clock pin a twin of its buffer on the same input, which drives the SRAM
clock pins alone (flow/sram_clock.tcl), so that 14 SRAM clock pins leave
the trunk, and the fourth pass repairs hold on the twins' extracted wires;
the last pass puts an sg13g2_buf_8 before a gate that two rounds of diodes
left over the antenna rule (one net); the trunk stage moves a cell off the
trunk beside a router marker instead of keeping the taper narrow. Setup
rose from +0.136 to +0.175 ns, hold fell from +0.052 to +0.028 ns, core_clk
insertion from 2.946 to 2.876 ns; power rose by 0.17 mW and cell area by
204 um2.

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
