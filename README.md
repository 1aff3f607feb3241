# Dalimarsh-VENC

Dalimarsh-VENC is an HD intra video encoder for studio camcorders. It takes
1080-line interlaced 4:2:2 video as 20-bit words at 74.25 MHz, transforms each
field in 8x8 blocks, chooses one quantizer step for each segment of five
macroblocks so that the segment fits 3,600 bits, and sends fixed-length sync
blocks on an 8-bit bus at 37.125 MHz. The chip, `venc_chip`, is one flat level
in IHP SG13G2: an 80-pad ring, 13 SRAM macros and about 33,000 logic cells,
with the core clock at 115 MHz at the slow corner.

![venc_chip, run s11](runs/signoff_s11/layout.png)

Run s11's routed chip before fill, drawn by runs/tools/layout_picture.py:
Metal2 blue, Metal3 green, Metal4 orange, Metal5 red, the TopMetal1 and
TopMetal2 power grid hatched, macros and pads grey. The band store's ten
macros fill the south-west, the coefficient buffers sit on the north edge and
the output FIFO on the east edge.

## Status

Release 1.1 is declared (doc/release_notes.rst). It is release 1.0 with
three RTL faults mended (doc/design_review.rst, rows P1 to P3): a release
of core_reset now ends a BIST run, the packer's ring node captures while
cfg_busy is set, and the formatter's overflow reader is done in time at
the end of a full 3,600-bit segment. The design is **not signed off**.
The run of record is run s11: `make handoff THREADS=7` from synthesis in a
clean clone of commit aca250f with an empty build folder, then
`make signoff` from commit 75bf01e on that build folder (the two commits
have the same RTL, flow, checks, Makefile and design.json); records in
runs/signoff_s11 and runs/run_s11.rst. Sign-off gives SIGNOFF OPEN: 29
items pass, none fails, and one is open on signoff/pending, a fault of
the command (below). Every one of the project's own checks in
`make signoff` passes. The results that the acceptance names (pinout,
IR, current density, scan, BIST) are in doc/results.rst, and the hand-off
views and how to use them in doc/integration.rst. Release 1.0 (commit
11af50b, run s10) stays buildable from its commit.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Logic cells | about 33,000, NUM_CAND 12 to 20 | 33,760 at NUM_CAND 12 (+2.3%), the smallest legal size | s11 | 75bf01e |
| Setup, slow corner | no negative slack | +0.170 ns (func, capture and mbist), recovery +0.378 ns | s11 | 75bf01e |
| Hold | no negative slack | +0.041 ns at the fast corner, an estimate on the SRAMs' -55 C view | s11 | 75bf01e |
| Segment spacing | at most 1,700 core cycles | 1,652 in the workload run (goal) | s11 | 75bf01e |
| Die | at most 9,680,000 um2 (goal) | 9,560,711 um2, 3,092.04 um square | s11 | 75bf01e |
| Utilization | 53%, square core | 53.93%, core 2,328.48 um square (checks on the final database) | s11 | 75bf01e |
| Insertion delay | 3.5 ns pad to flop | core_clk 2.835 ns, sys_clk 2.040 ns, vid_clk 1.762 ns at the slow corner | s11 | 75bf01e |
| Core clock trunk | twice minimum width | 0 of 2,786 segments narrow, the pins of all 194 trunk nets joined | s11 | 75bf01e |
| Routing | signals and clocks on Metal1 to Metal5, no DRC | no open, no marker; `make check-routing` passes; sign-off's top_layer open (below) | s11 | 75bf01e |
| Antennas | none | none in sign-off, and no marker from a stricter copy of the kit's deck | s11 | 75bf01e |
| DRC, LVS | kit deck with density, no waiver | both pass, GDS with seal ring and fill | s11 | 75bf01e |
| Electrical | limits of the libraries | slew, capacitance and fanout pass in every mode and corner; clock slew 114 ps | s11 | 75bf01e |
| IR drop | 2% per rail at 1.25 times the power | 0.66% on VSS at the workload's power against 1.6%, so 0.83% at 1.25 times (derived, drop scales with current) | s11 | 75bf01e |
| Current density | under 60% of the LEF's DC limits at 1.25 times the power | worst 58.5% of the limit (97.5% of the 60% allowance), Metal1 of VDD | s11 | 75bf01e |
| Scan | five chains, full scan | all five (2,275, 2,275, 2,274, 471 and 891 flops) shift exactly on the final netlist | s11 | 75bf01e |
| Memory BIST | all 13 macros through the ring on the final netlist | passes, and finds the stuck cells planted in three macros | s11 | 75bf01e |
| Resets | no control output unknown after reset; resets at minimum length | four-state check passes; reset sweeps pass in the bench | s11 | 75bf01e |
| Power | for IR and current density | 75.29 mW over the workload's encode burst (typical corner) | s11 | 75bf01e |

## Open

- **routing: top_layer (tool).** Sign-off counts the 48 port pins, which are
  the bond pads on TopMetal2, as nets above Metal5. Its own help says that
  ports count too, so no chip with a pad ring on TopMetal2 can pass the item.
  `make check-routing` (checks/routing_layers.py) stands in and passes: every
  signal and clock wire is on Metal1 to Metal5, and every port pin above
  Metal5 lies on a bond pad. It has failed the same way with signoff 1.6d on
  every run of record since run v, in the release 1.0 run and in run s11.

Known weaknesses, each written down where it is measured:

- The reset sweeps leave out the pairs that no ring-driven reset can reach and
  all three resets across the end of BIST (tb/README.rst, Reset sweeps).
- The bench's runs took 65 to 86 s together (65 s in the last CI run, 80 s
  in run s11's sign-off), over the 40 s that sign-off aims at
  (tb/README.rst, Running).
- Five mutants survive, within sign-off's bars (27 of 30 and 18 of 20 caught
  on commit fc10ecc and in run s11). One of them (110, bit 4 of the formatter's long_last
  stuck at 1) only makes the overflow reader's done later, which shows at the
  ports as idle cycles alone; the assertion that sees it is left out of
  mutant runs. The gap band that catches mutant 96 depends on a narrow window
  of fetch timing (tb/README.rst, rate run).
- The sysstop run drops a band in mid-field with core_clk at 12.8 ns. It does
  so only for periods of 12.2 to 13.5 ns at seed 5, the only seed tried
  across that range (tb/README.rst, Runs).
- The bench cuts a BIST run short at one point in each part of the march. A
  release of core_reset within the two cycles of STATE_PRE in u_mbist or
  u_mbist_b cannot be made from the ring, and those branches are not
  covered.
- The SRAM models' check of MEN around each BIST_EN edge judges only
  registered changes, so a delayed netlist simulation checks nothing there
  (tb/README.rst, SRAM models).
- Current density passes with 2.5% of its allowance to spare in run s11
  (65.8% of it was used in run s10). The worst Metal1 points of VDD and
  VSS lie at sg13g2_buf_8 cells, one of them where two buffers that the
  ECO passes add for slew and capacitance abut (doc/results.rst, Current
  density).
- The output pads drive the 10 pF board load above their Liberty's
  capacitance limit (signoff/venc_chip.toml, `[[timing.macro_pin]]`).
- core_clk insertion spreads 1.74 ns at the slow corner in run s11 (1.78 ns
  in run s10), an accident of two CTS trees of unequal depth, not a planned
  skew (runs/cts.rst).
- The last ECO pass leaves 648 drivers with edges over 0.8 ns whose setup
  slack is 1.0 ns or more in run s11 (runs/signoff_s11/weak_drivers.txt;
  runs/route.rst, Weak drivers on critical paths).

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
on commit 0a8e3c7 in a clean clone with an empty HOME, at 8 threads with no
other run on the machine, in 34 minutes.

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
