# Dalimarsh-VENC

Dalimarsh-VENC is an HD intra video encoder for studio camcorders. It takes
1080-line interlaced 4:2:2 video as 20-bit words at 74.25 MHz, transforms each
field in 8x8 blocks, chooses one quantizer step for each segment of five
macroblocks so that the segment fits 3,600 bits, and sends fixed-length sync
blocks on an 8-bit bus at 37.125 MHz. The chip, `venc_chip`, is one flat level
in IHP SG13G2: an 80-pad ring, 13 SRAM macros and about 33,000 logic cells,
with the core clock at 115 MHz at the slow corner.

![Final venc_chip](runs/signoff_v/6_final.png)

The picture is the final database of run v (flow of commit a9667b3, cells
only, wires not drawn): band store in the south-west, two columns of five
macros with a 200 um gap between them, coefficient buffers on the north
edge, output FIFO on the east edge. Each colour is one unit.

## Status

The design is **not signed off**. The latest whole `signoff run` is run v
(scripts of commit a9667b3 with the second ECO pass as the routed
database, as the Makefile of the commit that records it has it; RTL of
c3354bc; records in runs/signoff_v and runs/route.rst): the floorplan with a 200 um gap between the band store's
columns and 90 um channels, routing, two timing ECO passes on the routes,
each routing every wire again in detail, the final database, GDS with seal
ring and fill, and sign-off in all four modes at the three corners. Its
verdict is SIGNOFF OPEN: 25 items pass, none fails, and four are open on
the pending list (signoff/pending) with their figures. RTL freeze is
declared at commit c3354bc: later RTL changes need a reason from a report,
a review or a failing test.

Passed in run v: lock, design, bench (17 of 17), coverage, mutants, size,
structure, gate-level runs on the final netlist (BIST of all 13 macros with
stuck cells included), equivalence, RTL against netlist, crossings,
placement, macros, grid, power (74.79 mW), IR drop (0.61% VDD, 0.64% VSS), corners, SDC checks,
constraints, exceptions, antennas, parasitics, DRC with the density rules,
LVS and the goal on segment cycles. Sign-off wrote runs/signoff.csv from it.

Open, each a row of signoff/pending:

- slack: setup misses by 0.049 ns on one endpoint (the packer's write_half
  to fifo_a_din[27]) in func, capture and mbist at the slow corner; hold and
  recovery are met in every mode;
- clocks: 9 register clock pins over the 0.15 ns clock slew limit at the
  typical corner, worst 0.507 ns at a band-store capture register that the
  tree hung on an upper clock net with 3,188 um of wire;
- electrical: 30 slew and 40 capacitance misses at the slow corner, and
  SRAM data pins over their limits at the typical and fast corners;
- routing, top_layer (tool): sign-off counts the ports, which are the bond
  pads on TopMetal2, as nets above Metal5; `make check-routing`
  (checks/routing_layers.py) stands in for it and passes: every signal and
  clock wire is on Metal1 to Metal5, and every port pin above Metal5 lies on
  a bond pad;
- the project's trunk-width check: 205 of 2,397 core clock trunk segments
  are under twice the minimum width, all 0.2 um Metal2 stubs where the
  router tapers the trunk rule to reach a cell pin.

| Target | Requirement | Measured in run v |
|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size |
| Setup, slow corner | no negative slack | -0.049 ns on 1 endpoint in func, capture and mbist (run m: -6.91 ns); recovery met |
| Hold | no negative slack | met, worst +0.020 ns at the fast corner (run m: -0.91 ns) |
| Insertion delay | 3.5 ns pad to flop | passes: core_clk 2.926, vid_clk 1.887, sys_clk 2.103 ns at the slow corner (checks/insertion_delay.tcl) |
| Core clock trunk | twice minimum width | 205 of 2,397 segments under twice the minimum width, all pin-access stubs (open) |
| Routing | no DRC, signals on Metal1 to Metal5 | no open net, no rule marker; signal wires on Metal1 to Metal5 only (checks/routing_layers.py), ports on the bond pads on TopMetal2 |
| Antennas | none | none |
| DRC, LVS | kit deck with density; LVS clean | both pass |
| Electrical, clock slew | limits of the libraries | 30 slew and 40 capacitance misses at the slow corner; clock slew 0.507 ns at 9 pins at the typical corner (open) |
| IR drop | 1.6% per rail | passes: VDD 0.61%, VSS 0.64% (signoff ir, from its logs) |
| Current density | under 60% of DC limits at 1.25 x power | passes, worst 65.9% of the derated limit (checks/current_density.py) |
| Utilization | 53%, square core | 53.83% placed without fill (52.33% with the allowance), core 2,328.48 um square, die 3,092.04 um |
| Scan | five chains, shift exactly | all five chains (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on the final netlist (`make check-scan`) |
| Reset | control outputs known after reset | passes on the final netlist |

What changed since run m (runs/route.rst): the ECO on the routes now takes
every detailed wire off and routes the whole design again in detail, which
ended the 97 open nets that routing over the kept wires had left; the band
store's gap and channels were widened, which shortened the global route by
8% and halved the nets that detour round the macros (443 to 229); a second ECO pass keeps the
clock wires while it times and buffers weak drivers on failing paths. A
third pass that gives slow register clock pins their own buffer ran once
but left an antenna net and was not signed off. The next work is the last
setup endpoint, the 9 clock pins and the electrical misses, by that pass.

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
| `make cts`, `make route` | Clock tree, and routing through the ECO, the reroute and two ECO passes on the routes |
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
