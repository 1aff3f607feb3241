# Dalimarsh-VENC

Dalimarsh-VENC is an HD intra video encoder for studio camcorders. It takes
1080-line interlaced 4:2:2 video as 20-bit words at 74.25 MHz, transforms each
field in 8x8 blocks, chooses one quantizer step for each segment of five
macroblocks so that the segment fits 3,600 bits, and sends fixed-length sync
blocks on an 8-bit bus at 37.125 MHz. The chip, `venc_chip`, is one flat level
in IHP SG13G2: an 80-pad ring, 13 SRAM macros and about 33,000 logic cells,
with the core clock at 115 MHz at the slow corner.

![Placed venc_chip](runs/3_place.png)

The picture is the placed database at commit 17661a0 (NUM_CAND 12): band
store in the south-west with its capture registers in the channels between
the macro rows, coefficient buffers on the north edge, output FIFO on the east
edge. Each colour is one unit.

## Status

The design is **not signed off**. The whole chip has been taken through
routing, GDS with seal ring and fill, and one whole `signoff run` in all four
modes at the three corners (run k, flow of commit 8ac5f74, RTL of c3354bc,
records in runs/signoff_k and runs/route.rst). Its verdict is SIGNOFF FAIL;
every miss is in signoff/pending. RTL freeze is declared at commit c3354bc:
later RTL changes need a reason from a report, a review or a failing test.

Passed in run k: lock, design, bench (17 of 17), coverage, mutants, size,
gate-level runs on the final netlist (BIST of all 13 macros with stuck cells
included), equivalence, RTL against netlist, structure, crossings,
placement, macros, grid, power (76.8 mW), IR drop (0.80%, limit 1.6%),
parasitics, corners, SDC checks, LVS and the goal on segment cycles. Open:

| Target | Requirement | Measured in run k |
|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size |
| Setup, func, slow corner | no negative slack | -7.07 ns (one 12.4 ns slew net), recovery -2.40 ns |
| Hold | no negative slack | -0.88 ns on scan paths in the band store |
| Insertion delay | 3.5 ns pad to flop | core_clk 4.436 ns at the slow corner (checks/insertion_delay.tcl) |
| Core clock trunk | twice minimum width | 192 of 2,627 segments at minimum width |
| Routing | no DRC, signals on Metal1 to Metal5 | router clean; 48 port nets on TopMetal2 at the bond pads |
| Antennas | none | 1 net (ratio 279.77 against 200) |
| DRC | kit deck with density | density under 25% in six windows on Metal2 to Metal5 |
| Electrical, clock slew | limits of the libraries | 386 slew, 150 capacitance, 9 fanout misses |
| Current density | under 60% of DC limits at 1.25 x power | passes, worst TopMetal2 10.5% (checks/current_density.py) |
| Utilization | 53%, square core | 54.2% (signoff), core 2,328.48 um square, die 3,092.04 um |
| Scan | five chains, shift exactly | all five chains (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on the final netlist (`make check-scan`) |
| Reset | control outputs known after reset | passes on the final netlist |

The next work is the timing of the reroute: the ECO repaired setup to
-0.37 ns and hold to +0.02 ns on the extracted detailed routes, and the new
route of that placement moved both far back (runs/route.rst).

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
| `make cts`, `make route` | Clock tree, and routing through the ECO and the reroute |
| `make final`, `make views`, `make gds`, `make handoff` | Final database, SPEF, LEF, Liberty, GDS |
| `make signoff` | Whole sign-off run and the project's own scripts |
| `make model-cases` | Regenerates tests/cases from the reference model |
| `make check-scan`, `make check-reset` | Netlist checks, on `ODB=` or `NETLIST=` |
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
