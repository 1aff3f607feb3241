Run s11
=======

Run s11 lays out the RTL of commit aca250f, which mends the three faults of
rows P1 to P3 in the design review (BIST stopped by a release of
core_reset, the packer's ring node captured while cfg_busy is set, the
overflow reader done in time). The flow is commit 57f2242's, with two
comments corrected in flow/cts.tcl and flow/droute.tcl. ``make handoff
THREADS=7`` started at 19:01 UTC on 27 December 2026 in a clean clone of
commit aca250f, with an empty build folder under /var/cache, from
synthesis. It was stopped at 00:38 UTC on 28 December in stage 5_8_eco,
halfway through that stage's detailed route, which wrote no output, so the
build folder ended at 5_7_eco.odb and 5_7_eco_slow.spef. ``make handoff
THREADS=7`` in the same clone went on from stage 5_8_eco at 01:20 UTC and
ended at 04:57 UTC. Run s11 is the run of record of release 1.1.

Stages
------

Timing is the stage's own report at the slow corner (setup, func mode) and
the fast corner (hold), on estimated wires up to global routing and on the
extraction of the stage's input from the first ECO pass on. From 5_4_eco
on, setup is the worst slack after the stage's last setup repair (func or
capture mode) and hold the stage's report after its repair; "met, margin
0.1" means that the repair found no end under its 0.1 ns setup margin and
printed no figure. Times are wall clock at 7 threads, on a machine shared
with bench and CI runs; 5_8_eco's is that of its second start.

==============  ==========  ================  ===============  =========================================
Stage           Time        Setup (ns)        Hold (ns)        Notes
==============  ==========  ================  ===============  =========================================
1_synth         55 s        not timed         not timed        33,760 logic cells (+2.3% on 33,000)
2_floorplan     19 s        not timed         not timed        die 3,092.04 um, core 2,328.48 um square
3_place         232 s       -0.001            not run          estimated wires, ideal clocks
4_cts           138 s       0.000             +0.044
5_1, 5_2        1,041 s     -0.659            -0.157           after repair on the global route, 0 overflow
5_3_droute      2,189 s     not timed         not timed        0 routing markers
5_4_eco         80 s        -0.128 (2 ends)   +0.022           repair on 5_3's extraction
5_5_reroute     3,500 s     not timed         not timed        0 routing markers
5_6_eco         5,000 s     +0.112            +0.050           repair on 5_5's extraction, 0 markers
5_7_eco         3,391 s     +0.101            +0.050           repair on 5_6's extraction, 0 markers
5_8_eco         4,606 s     +0.203            +0.050           repair on 5_7's extraction, 0 markers
5_9_eco         4,357 s     met, margin 0.1   +0.054           repair on 5_8's extraction, 0 markers
5_10_eco        1,905 s     met, margin 0.1   +0.040           59 weak drivers mended, 0 markers
5_11_trunk      1,291 s     not timed         not timed        two passes, 0 markers after the second
==============  ==========  ================  ===============  =========================================

Synthesis gives 179 more logic cells than run s10 (33,581), from the abort
state of u_mbist and u_mbist_b, the AND of the snapshot with cfg_busy and
the formatter's long_last and long_any. The die is run s10's. The scan
chains at placement hold 2,275, 2,275, 2,274, 471 and 891 flops (run s10:
2,276, 2,276, 2,276, 471 and 885).

The reports of stages 5_6_eco and 5_7_eco show a slew of 5.42 and 5.36 ns
at the input of u_mbist's ring node for fail[9] (sg13g2_a22oi_1
``_38122_`` into sg13g2_inv_1 ``_38123_``, limit 2.51 ns). The driver sits at
(1653.6, 1735.0) um above the band store's row 4 of column B, and the
inverter, beside the ring flop node_data[9] it feeds, at (1624.3, 1470.4)
um below it, so the wire runs round the macro. Stage 5_8_eco, whose
electrical pass buffers each driver over its limit, put an sg13g2_buf_8
(eco5_8_elbuf_110881) beside the driver. The stage's report after the
repair still gives 5.40 ns at the driver and at the new buffer's input,
since it times the changed nets on the extraction made before the change;
this record's first version read that report as the miss remaining. On
5_8_eco's own extraction (reports/5_9_eco_before.txt) the only slew misses
left are those of the 15 output pads' pins, which [[timing.macro_pin]]
covers. The same report gives one fanout miss, 13 loads on
eco5_8_elbuf_610886, a buffer that 5_8_eco put after a driver; 5_9_eco's
repair_design mended it (reports/5_9_eco_repaired.txt).

Checks ahead of the final database
----------------------------------

With the placed database (3_place.odb) standing in for 6_final.odb and
1_synth.v as the synthesized netlist, ``signoff run --only
size,structure,crossings,equiv,rtl`` passed 2 of 2, 6 of 6, 16 of 16, 6 of 6
and 6 of 6 items. Before commit 8485e64 the crossings item failed 12 of 16
there, since the packer's snapshot crossing named the net node_capture,
which synthesis no longer keeps once the capture is ANDed with !cfg_busy.
Sign-off's gatesim on 1_synth.v, with the SRAM models' check of MEN around
BIST_EN, passed its 12 runs from each of three random starts and from all
ones (commit a44bc62's models).

Final database and hand-off
---------------------------

The trunk stage needed its second pass: the first left one router marker
and added a zone. The final database, GDS with seal ring and fill, and
every hand-off view were written and read back (``hand-off views read
back`` at 04:57 UTC on 28 December). The GDS fill took 524 s.

Sign-off
--------

``make signoff THREADS=10 -o handoff SIGNOFF_FLAGS=--record`` ran from the
project's checkout at commit 75bf01e, with build/ linked to run s11's build
folder, from 04:57 to 06:00 UTC (3,813 s, signoff 1.6d). The flow's RTL,
scripts, checks, Makefile and design.json at 75bf01e are those of aca250f;
signoff/venc_chip.toml differs in the packer's crossing (commit 8485e64).

``SIGNOFF OPEN venc_chip (not signed off): 29 passed; open: routing``, with
``routing: top_layer`` the 'tool:' row on signoff/pending, failing as in
every run of record since run v. The lock item passed (2 of 2), and
``record`` was not compared, since --record wrote runs/signoff.csv from
this run. Every own check of ``make signoff`` passed: scan shift,
four-state reset, insertion delay at the three corners, current density,
routing layers and floorplan. The ``signoff run`` line of its summary is
FAIL because only SIGNOFF PASS counts. Records: runs/signoff_s11 (written
by runs/tools, each file says by which).

Against run s10 (runs/signoff_s11/compare.txt): setup +0.265 to +0.170 ns,
hold at the fast corner +0.024 to +0.041 ns, power 75.05 to 75.29 mW,
logic cells 33,581 to 33,760, wire length +1.1%. The worst setup path is
now u_core.u_rate_est.bus_class[0] to a product register of candidate 4's
level in u_rate_est, and the worst hold path ends on cb1's A_DIN[7].

The stricter copy of the kit's antenna deck found no marker on the final
GDS (runs/signoff_s11/antenna_strict.txt).

What was not run
----------------

No second ``make signoff`` in a clean clone of commit 75bf01e from
synthesis, so the rebuild of run s11 from that commit alone was not shown
byte for byte as release 1.0's was. runs/tools/weak_drivers.tcl was not
run on the final database; runs/signoff_s11/weak_drivers.txt is the last
ECO pass's own report. The bench, coverage and mutants ran inside the
sign-off run and in CI on commit 7fb7207, which passed.
