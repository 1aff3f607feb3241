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
edge, output FIFO on the east edge. Each colour is one unit.

## Status

The design is **not signed off**. The whole `signoff run` of record is run
z (flow of commit 1670356, RTL of c3354bc; records in runs/signoff_z and
runs/route.rst): the floorplan with a 200 um gap between the band store's
columns and 90 um channels, routing, four timing ECO passes on the routes,
each routing every wire again in detail, a fifth pass that mends the last
electrical misses and routes only the nets that it changes and the clock
trunk, the final database, GDS with seal ring and fill, and sign-off in all
four modes at the three corners. Its verdict is SIGNOFF OPEN: 28 items
pass, none fails, and one is open on the pending list (signoff/pending),
a fault of the command. One of the project's own checks, the trunk width,
fails and is listed there too. RTL freeze is declared at commit c3354bc:
later RTL changes need a reason from a report, a review or a failing test.

The flow now ends routing with stage 5_11_trunk (flow/trunk_width.py),
which widens the core clock trunk's pin-access tapers to the trunk rule
and routes the nets beside them afresh around the held trunk. Run z was
made before it, and stays the run of record until a sign-off run of the
new stage lands (runs/route.rst, "Run zc").

`make signoff` in a clean checkout of commit 6f52002 (8 threads, flow the
same as run z's but for comments) rebuilt every stage from synthesis. Its
routed databases and final netlist are identical to run z's, and its
sign-off verdict is SIGNOFF OPEN with 29 items passing, the record item
among them (runs/signoff_rebuild, runs/route.rst). CI (`.ci/run` in a
clean clone with an empty HOME) passed on commit 1bdcdc4.

Passed in run z: lock, design, bench (17 of 17), coverage, mutants, size,
structure, gate-level runs on the final netlist (BIST of all 13 macros with
stuck cells included), equivalence, RTL against netlist, crossings,
placement, macros, grid, power (74.88 mW), IR drop (0.64% on the worse
rail), corners, SDC checks, constraints, exceptions, antennas, parasitics,
DRC with the density rules, LVS, the goal on segment cycles, setup and hold
in every mode (setup +0.135 ns at the slow corner, hold +0.046 ns at the
fast corner), clock slew, and slew, capacitance and fanout at every corner.
Sign-off wrote runs/signoff.csv from it.

Open, each a row of signoff/pending:

- routing, top_layer (tool): sign-off counts the ports, which are the bond
  pads on TopMetal2, as nets above Metal5; `make check-routing`
  (checks/routing_layers.py) stands in for it and passes: every signal and
  clock wire is on Metal1 to Metal5, and every port pin above Metal5 lies on
  a bond pad. Tried again with signoff 1.6d on runs v, w, x and z;
- the project's trunk-width check: 236 of 2,740 core clock trunk segments
  are under twice the minimum width, all 0.2 um wide and at most 3.34 um
  long, each with an end within 1.02 um of a cell on its net, where the
  detailed router tapers the trunk rule at pin access. That setting
  (AUTO_TAPER_NDR_NETS) is exposed in neither this OpenROAD build's Tcl
  commands nor its Python module. Run t rewrote the trunk's wires at full
  width on run z's database (runs/tools/trunk_widen_probe.py) and failed
  sign-off on 98 Metal2 spacing markers beside the widened tapers and 70
  of the kit's DRC deck, since a full-width wire does not fit beside the
  neighbouring wires at those pins. That is the third attempt that missed,
  so the item stays open with run z's figure.

| Target | Requirement | Measured in run z |
|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size |
| Setup, slow corner | no negative slack | met, worst +0.135 ns in func, capture and mbist (run v: -0.049 ns); recovery met |
| Hold | no negative slack | met, worst +0.046 ns at the fast corner |
| Insertion delay | 3.5 ns pad to flop | passes: core_clk 2.958 ns at the slow corner, vid_clk and sys_clk under it (checks/insertion_delay.tcl) |
| Core clock trunk | twice minimum width | 236 of 2,740 segments under twice the minimum width, all pin-access tapers (open) |
| Routing | no DRC, signals on Metal1 to Metal5 | no open net, no rule marker; signal wires on Metal1 to Metal5 only (checks/routing_layers.py), ports on the bond pads on TopMetal2 |
| Antennas | none | none |
| DRC, LVS | kit deck with density; LVS clean | both pass |
| Electrical, clock slew | limits of the libraries | pass at every corner in every mode (run x: 4 capacitance misses at the slow corner); clock slew passes |
| IR drop | 1.6% per rail | passes: worst rail 0.64% (signoff ir) |
| Current density | under 60% of DC limits at 1.25 x power | passes, worst 64.7% of the derated limit on Metal1 (checks/current_density.py) |
| Utilization | 53%, square core | 53.90% in run z's final database (signoff's figure), core 2,328.48 um square, die 3,092.04 um |
| Scan | five chains, shift exactly | all five chains (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on run z's final netlist (`make check-scan`) |
| Reset | control outputs known after reset | passes on the final netlist |

What changed since run x (runs/route.rst): each of the four ECO passes
routes every wire again in detail, which moved wires enough to put pins
that a pass had left just under a limit over it, and three attempts with
wider margins each left some misses. The fifth pass lists the misses on
wires 5% heavier than extracted, sizes up weak buffers or buffers the
driver or load, and routes only the changed nets over the kept wires. The
trunk's wires are routed afresh with it, since a trial that kept them
came out with 98 of the 193 trunk nets cut.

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
