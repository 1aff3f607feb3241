# Dalimarsh-VENC

Dalimarsh-VENC is an HD intra video encoder for studio camcorders. It takes
1080-line interlaced 4:2:2 video as 20-bit words at 74.25 MHz, transforms each
field in 8x8 blocks, chooses one quantizer step for each segment of five
macroblocks so that the segment fits 3,600 bits, and sends fixed-length sync
blocks on an 8-bit bus at 37.125 MHz. The chip, `venc_chip`, is one flat level
in IHP SG13G2: an 80-pad ring, 13 SRAM macros and about 33,000 logic cells,
with the core clock at 115 MHz at the slow corner.

![venc_chip, run s10](runs/signoff_s10/layout.png)

Run s10's routed chip before fill, drawn by runs/tools/layout_picture.py:
Metal2 blue, Metal3 green, Metal4 orange, Metal5 red, the TopMetal1 and
TopMetal2 power grid hatched, macros and pads grey. The band store's ten
macros fill the south-west, the coefficient buffers sit on the north edge and
the output FIFO on the east edge.

## Status

The RTL after release 1.0 mends three faults (doc/design_review.rst, rows
P1 to P3): a release of core_reset now ends a BIST run, the packer's ring
node captures while cfg_busy is set, and the formatter's overflow reader is
done in time at the end of a full 3,600-bit segment. The bench has a test
for each, which fails on the released RTL. The layout of the mended RTL
(run s11, from synthesis) is not signed off yet, so the table below and the
rest of this section still describe release 1.0 (commit 11af50b), whose
RTL lacks the three mends.

Release 1.0 is declared (doc/release_notes.rst). The design is **not
signed off**. The run of record is run s10: `make signoff` with the flow of
commit 57f2242 (RTL of commit c3354bc, frozen there), records in
runs/signoff_s10. Sign-off gives SIGNOFF OPEN: 29 items pass, none fails,
and one is open on signoff/pending, a fault of the command (below). Every
one of the project's own checks in `make signoff` passes. The release run,
`make signoff` in a clean clone of commit 11af50b with an empty build
folder, gave the same verdict, every figure but the simulation's run time,
and the same databases and GDS (runs/release_1.0.rst). The results that
the acceptance names (pinout, IR, current density, scan, BIST) are in
doc/results.rst, and the hand-off views and how to use them in
doc/integration.rst.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,581 at NUM_CAND 12 (+1.8%), the smallest legal size | s10 | 57f2242 |
| Setup, slow corner | no negative slack | +0.265 ns (func, capture and mbist), recovery +0.331 ns | s10 | 57f2242 |
| Hold | no negative slack | +0.024 ns at the fast corner, an estimate on the SRAMs' -55 C view | s10 | 57f2242 |
| Segment spacing | at most 1,700 core cycles | 1,652 in the workload run (goal) | s10 | 57f2242 |
| Die | at most 9,680,000 um2 (goal) | 9,560,711 um2, 3,092.04 um square | s10 | 57f2242 |
| Utilization | 53%, square core | 53.92%, core 2,328.48 um square (checks on the final database) | s10 | 57f2242 |
| Insertion delay | 3.5 ns pad to flop | core_clk 2.878 ns, sys_clk 2.092 ns, vid_clk 1.873 ns at the slow corner | s10 | 57f2242 |
| Core clock trunk | twice minimum width | 0 of 2,552 segments narrow, the pins of all 193 trunk nets joined | s10 | 57f2242 |
| Routing | signals and clocks on Metal1 to Metal5, no DRC | no open, no marker; `make check-routing` passes; sign-off's top_layer open (below) | s10 | 57f2242 |
| Antennas | none | none in sign-off, and no marker from a stricter copy of the kit's deck | s10 | 57f2242 |
| DRC, LVS | kit deck with density, no waiver | both pass, GDS with seal ring and fill | s10 | 57f2242 |
| Electrical | limits of the libraries | slew, capacitance and fanout pass in every mode and corner; clock slew 116 ps | s10 | 57f2242 |
| IR drop | 2% per rail at 1.25 times the power | 0.64% on VSS at the workload's power against 1.6%, so 0.80% at 1.25 times (derived, drop scales with current) | s10 | 57f2242 |
| Current density | under 60% of the LEF's DC limits at 1.25 times the power | worst 39.5% of the limit (65.8% of the 60% allowance), Metal1 of VSS | s10 | 57f2242 |
| Scan | five chains, full scan | all five (2,276, 2,276, 2,276, 471 and 885 flops) shift exactly on the final netlist | s10 | 57f2242 |
| Memory BIST | all 13 macros through the ring on the final netlist | passes, and finds the stuck cells planted in three macros | s10 | 57f2242 |
| Resets | no control output unknown after reset; resets at minimum length | four-state check passes; reset sweeps pass in the bench | s10 | 57f2242 |
| Power | for IR and current density | 75.05 mW over the workload's encode burst (typical corner) | s10 | 57f2242 |

## Open

- **Layout of the mended RTL (run s11).** `make handoff THREADS=7` in a
  clean clone of commit aca250f, from synthesis, has finished stage
  5_8_eco with no routing marker, and on that stage's extraction the
  only slew misses are the output pads' pins. The release of the mends
  waits for the rest of the run and for its sign-off (runs/run_s11.rst).
- **routing: top_layer (tool).** Sign-off counts the 48 port pins, which are
  the bond pads on TopMetal2, as nets above Metal5. Its own help says that
  ports count too, so no chip with a pad ring on TopMetal2 can pass the item.
  `make check-routing` (checks/routing_layers.py) stands in and passes: every
  signal and clock wire is on Metal1 to Metal5, and every port pin above
  Metal5 lies on a bond pad. It has failed the same way with signoff 1.6d on
  every run of record since run v, and in the release run.

Known weaknesses, each written down where it is measured:

- The reset sweeps leave out the pairs that no ring-driven reset can reach and
  all three resets across the end of BIST (tb/README.rst, Reset sweeps).
- The bench's runs took 67 to 86 s together on a machine shared with a
  layout run, over the 40 s that sign-off aims at (tb/README.rst, Running).
- Five mutants survive, within sign-off's bars (27 of 30 and 18 of 20 caught
  on commit fc10ecc). One of them (110, bit 4 of the formatter's long_last
  stuck at 1) only makes the overflow reader's done later, which shows at the
  ports as idle cycles alone; the assertion that sees it is left out of
  mutant runs. The gap band that catches mutant 96 depends on a narrow window
  of fetch timing (tb/README.rst, rate run).
- The bench cuts a BIST run short at one point in each part of the march. A
  release of core_reset within the two cycles of STATE_PRE in u_mbist or
  u_mbist_b cannot be made from the ring, and those branches are not
  covered.
- The SRAM models' check of MEN around each BIST_EN edge judges only
  registered changes, so a delayed netlist simulation checks nothing there
  (tb/README.rst, SRAM models).
- The output pads drive the 10 pF board load above their Liberty's
  capacitance limit (signoff/venc_chip.toml, `[[timing.macro_pin]]`).
- core_clk insertion spreads 1.78 ns at the slow corner, an accident of two
  CTS trees of unequal depth, not a planned skew (runs/cts.rst).
- The last ECO pass leaves 652 drivers with edges over 0.8 ns whose setup
  slack is 1.0 ns or more (runs/route.rst, Weak drivers on critical paths).

## Running it

You need the tools installed on the machine: `signoff` (the project's sign-off
command), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK under
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its generated cases, runs
`signoff run signoff/venc_chip.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement with its checks and `signoff run --early`,
and the scan shift and reset simulations on the placed netlist. It passed
on commit 7fb7207 in a clean clone with an empty HOME, at 7 threads beside a
layout run of 7 more, in 42 minutes.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages into build/venc_chip |
| `make cts`, `make route` | Clock tree, routing, the ECO passes and the trunk stage |
| `make handoff` | Final database, GDS, LEF, Liberty, netlists, SPEF and each mode's SDC, read back |
| `make signoff` | The whole flow, the sign-off run and the project's own checks (hours) |
| `make check-scan`, `make check-reset` | Netlist checks, on `ODB=` or `NETLIST=` |
| `make check-insertion`, `make check-current`, `make check-routing` | Insertion delay and trunk width, current density, routing layers |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the chip, one module per file |
| tb/ | Self-checking testbench and SRAM models with stuck cells |
| model/ | Bit-exact reference model and the case generator |
| tests/ | Generated cases, and the faults that sign-off plants in the own checks |
| flow/ | Synthesis, floorplan, scan, placement, routing and ECO scripts, constraints by mode |
| checks/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| doc/ | Specification, interface, floorplan, results, integration notes, design review |
| runs/ | Run table, run records, report excerpts and pictures (runs/README.rst) |
