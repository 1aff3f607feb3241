Release notes
=============

Version 1.1
-----------

Release 1.1 hands over ``venc_chip`` with the RTL of commit aca250f, which
mends three faults of release 1.0. You see them at the chip's ports as
follows:

- A release of core_reset during a BIST run did not stop it, so a field that
  followed at once was encoded from march data. The run now ends, and done
  reads 0.
- A ring read while cfg_busy was set gave back in R[63:40] the bits of the
  frame before. overrun now shows its status, and segments and last_step
  read 0 while cfg_busy is set.
- A legal segment of exactly 3,600 bits whose overflow stream fills its last
  areas fired an assertion of the formatter in simulation. The bytes on the
  bus were right. The assertion now holds.

The bench has a test for each fault, which fails on the RTL of release 1.0
(doc/design_review.rst, rows P1 to P3). The flow, constraints and floorplan
are release 1.0's; the packer's crossing in signoff/venc_chip.toml names
the snapshot registers, since synthesis no longer keeps the net it named.
The die and pinout are release 1.0's. The hand-off views are made and read
back as for release 1.0 (:doc:`integration`); the scan chains now hold
2,275, 2,275, 2,274, 471 and 891 flip-flops.

Release 1.1 is declared. Its design commit is 75bf01e, whose RTL, flow,
checks, Makefile and design.json are those of commit aca250f. Its run of
record is run s11: ``make handoff THREADS=7`` from synthesis in a clean
clone of commit aca250f with an empty build folder, then ``make signoff``
from commit 75bf01e on that build folder (``runs/run_s11.rst``,
``runs/signoff_s11``, ``runs/signoff.csv``). No second clean-clone
``make signoff`` of the design commit was run for this release.

Sign-off gives ``SIGNOFF OPEN``: 29 items pass, none fails, and
``routing`` is open on ``top_layer``, the same fault of the command as in
release 1.0. Every check of the project's own in ``make signoff`` passes.

=========================  =======================  =======================
Item                       Run s11 (release 1.1)    Run s10 (release 1.0)
=========================  =======================  =======================
Setup, slow corner         +0.170 ns                +0.265 ns
Recovery, capture mode     +0.378 ns                +0.331 ns
Hold, fast corner          +0.041 ns (estimate)     +0.024 ns (estimate)
Logic cells                33,760                   33,581
Die                        3,092.04 um square       3,092.04 um square
Power                      75.29 mW                 75.05 mW
IR drop, worse rail        0.66% (VSS)              0.64% (VSS)
Current density            58.5% of the LEF limit   39.5% of the LEF limit
core_clk insertion         2.835 ns                 2.878 ns
Scan chains                2,275 2,275 2,274 471    2,276 2,276 2,276 471
                           891                      885
=========================  =======================  =======================

Current density passes with less margin than in release 1.0: its worst
Metal1 points use 97.5% of the allowance (doc/results.rst, Current
density). What stays open is listed under Version 1.0 below and in the
README; the tool row was tried again in run s11 with signoff 1.6d and
failed the same way.

Version 1.0
-----------

Release 1.0 hands ``venc_chip`` to chip integration: the GDS with seal ring
and fill, and the abstract, timing models, netlists, parasitics and
constraints that ``make handoff`` builds and reads back
(:doc:`integration`). The RTL is the one frozen at commit c3354bc. The
figures below are those of run s10, made by ``make signoff`` with the flow
of commit 57f2242 and recorded in ``runs/signoff_s10`` and
``runs/signoff.csv``.

Release 1.0 is declared. Its design commit is 11af50b; the commits after it
add records and documents only. One ``make signoff`` in a clean clone of
commit 11af50b, started with an empty build folder, gave the verdict below,
132 of run s10's 133 figures (the other is the simulation's wall-clock
time), and the same netlists, databases and GDS byte for byte. Its record
is ``runs/release_1.0.rst``.

Sign-off
--------

The chip is not signed off. Sign-off gives ``SIGNOFF OPEN``: 29 items pass,
none fails, and ``routing`` is open on one item, ``top_layer``, which is a
fault of the command. Every check of the project's own in ``make signoff``
passes.

=========================  ==========================================================
Item                       Run s10
=========================  ==========================================================
Setup, slow corner         +0.265 ns in the func, capture and mbist modes
Hold, fast corner          +0.024 ns, an estimate (the SRAMs' -55 C view)
Logic cells                33,581 at NUM_CAND 12
Die                        3,092.04 um square, 9,560,711 um2
Utilization                53.92%, square core of 2,328.48 um
Power                      75.05 mW over the workload's encode burst, typical corner
IR drop                    0.64% on the worse rail at that power, limit 1.6%
Current density            39.5% of the LEF's DC limit at 1.25 times the power
core_clk insertion         2.878 ns at the slow corner, limit 3.5 ns
Core clock trunk           0 of 2,552 segments under twice the minimum width
Scan                       five chains shift exactly on the final netlist
Memory BIST                all 13 macros on the final netlist, planted stuck cells found
DRC, LVS, antennas         pass, with no waiver
=========================  ==========================================================

What stays open
---------------

The routing item's ``top_layer`` counts the 48 signal ports, which are the
bond pads on TopMetal2, as nets above Metal5, and no chip with its pad ring
on TopMetal2 can pass it. ``make check-routing`` stands in for it and
passes. It stays on ``signoff/pending`` with a reason that starts with
``tool:``.

The limits that you must know as an integrator (the output pads' load, the
fast-corner figures that rest on the SRAMs' -55 C view) are in
:doc:`integration`, under Known limits. The weaknesses found in the
verification and the layout are listed in the README.

Changes since run s9
--------------------

- The last ECO pass sizes up or buffers the drivers with an edge over
  0.8 ns at the slow corner on paths with under 1.0 ns of setup slack.
  Setup rose from +0.172 to +0.265 ns and hold fell from +0.029 to
  +0.024 ns.
- The bench sweeps each reset at its minimum length through every transfer
  between clocks, from a random start state.
- A fault is planted in a copy of the input of each own check on every
  whole sign-off run, and each check is seen to fail on it.
- ``make handoff`` writes the constraints of each mode and reads every view
  back. The netlist keeps its antenna diodes, and the abstract blocks every
  layer to the die edge.
- The locked limits bound the die area.
