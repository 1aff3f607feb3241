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

The design is **not signed off**. The latest whole `signoff run` is run m
(flow of commit fb70d0f, RTL of c3354bc, records in runs/signoff_m and
runs/route.rst): a timing ECO on the routes of run k, then the final
database, GDS with seal ring and fill, and sign-off in all four modes at
the three corners. Its verdict was SIGNOFF FAIL, because the pending list
of run k had no row for the open nets (parasitics, LVS) and still held rows
for DRC and the record, which now pass. signoff/pending now lists every
miss of run m with its figure; the run was not repeated with it. RTL freeze is declared at commit c3354bc: later RTL changes
need a reason from a report, a review or a failing test.

Passed in run m: lock, design, bench (17 of 17), coverage, mutants, size,
structure, gate-level runs on the final netlist (BIST of all 13 macros with
stuck cells included), equivalence, RTL against netlist, crossings,
placement, macros, grid, power (76.5 mW), IR drop (0.79%, limit 1.6%),
corners, SDC checks, constraints, exceptions, DRC with the density rules,
the record (runs/signoff.csv) and the goal on segment cycles. LVS passes
every item but the 97 open nets.

| Target | Requirement | Measured in run m |
|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size |
| Setup, func, slow corner | no negative slack | -6.91 ns on one net that detours round the band store (run k: -7.07 ns); recovery met in func, -0.57 ns in capture |
| Hold | no negative slack | -0.91 ns at the fast corner, 99 endpoints |
| Insertion delay | 3.5 ns pad to flop | core_clk 4.170 ns at the slow corner (checks/insertion_delay.tcl) |
| Core clock trunk | twice minimum width | 258 of 3,186 segments under twice the minimum width |
| Routing | no DRC, signals on Metal1 to Metal5 | 97 open nets and 198 minimum-area markers left by the ECO; signal wires on Metal1 to Metal5 only (checks/routing_layers.py), ports on the bond pads on TopMetal2 |
| Antennas | none | 5 nets (worst ratio 416.49 against 200) |
| DRC | kit deck with density | passes, density included, after the fill of flow/fill.py that adds denser fill in windows under 28% (run k: six windows under 25%) |
| Electrical, clock slew | limits of the libraries | 197 slew and 56 capacitance misses, no fanout miss; clock slew 0.92 ns at 13 pins |
| Current density | under 60% of DC limits at 1.25 x power | passes, worst a VSS rail on Metal1 at 83.7% of the derated limit (checks/current_density.py); run k's worst was 85.7% on the same rail, where an earlier edit of this table gave only its TopMetal2 figure |
| Utilization | 53%, square core | 54.3% (signoff), core 2,328.48 um square, die 3,092.04 um |
| Scan | five chains, shift exactly | all five chains (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on the final netlist (`make check-scan`) |
| Reset | control outputs known after reset | passes on the final netlist |

Sign-off's routing check counts the chip's ports, the bond pads on
TopMetal2, as nets above Metal5. That row is pending with a reason that
starts with 'tool:', and `make check-routing` (checks/routing_layers.py)
stands in for it: every signal and clock wire is on Metal1 to Metal5, and
every port pin above Metal5 lies on a bond pad.

The ECO of run m fixed the recovery misses and most of the slew and
capacitance misses, but it left 97 nets open: trunk nets that were not
routed again came out of detailed routing with cut wires, for a reason not
yet found (runs/route.rst). The next work is that cause, and room in the
band store's channels for the clock and data nets that now detour round the
macros.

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
| `make cts`, `make route` | Clock tree, and routing through the ECO, the reroute and the ECO on the routes |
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
