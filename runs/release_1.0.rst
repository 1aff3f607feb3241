Release 1.0 run
===============

Release 1.0 is the design of commit 11af50b: the RTL frozen at commit c3354bc
and the flow of commit 57f2242, which run s10 signed off. The commits after
11af50b add records and documents only: no file under rtl/, flow/,
checks/, signoff/ or tb/, nor the Makefile or design.json, changes.

What was run
------------

``make signoff THREADS=7`` in a clean clone of commit 11af50b, its build
folder an empty folder under /var/cache, on 27 December 2026 from 00:17 to
04:57 UTC (4 h 40 min, signoff 1.6d). The run went through every stage from
synthesis, the trunk stage's second pass included as the Makefile provides,
the final database, the GDS, every hand-off view and its read-back, the
sign-off run and the project's own checks.

In the clone there are no locked limits to compare, so sign-off gives
``lock`` as not applicable. ``signoff run signoff/venc_chip.toml --only
lock`` from the project's checkout at commit bb70861 passes (2 of 2 items);
its signoff/lock is the same as commit 11af50b's.

Verdict
-------

``SIGNOFF OPEN venc_chip (not signed off): 29 passed; open: routing`` with
the same open item as run s10: ``routing: top_layer``, the 'tool:' row on
signoff/pending. ``record`` passes 19 of 19 items against runs/signoff.csv,
the figures of run s10. The verdict lines are the same set as run s10's,
the run times aside (runs/release_1.0/summary.txt). Of the summary of
``make signoff``, the line ``signoff run`` is FAIL because only SIGNOFF
PASS counts; every own check passes (scan shift, four-state reset, insertion
delay at three corners, current density, routing layers, floorplan), and
``make`` ends with status 1 on that line.

Comparison with run s10
-----------------------

runs/tools/release_compare.py compared the run's report.json with
runs/signoff.csv and with run s10's verdict, figures and input hashes
(runs/signoff_s10/figures.json). Its output is runs/release_1.0/compare.txt:

- every one of the 17 recorded figures is the same in its six digits;
- 132 of 133 figures are the same; the one that differs is
  ``rtl_simulation_s``, the simulation's wall-clock time (35.7 s in run s10,
  59.9 s here);
- all 44 input hashes are the same, among them those of 1_synth.v,
  6_final.odb and 6_final.gds.

The 63 files that the flow writes at the top of the build folder were
compared with run s10's by ``cmp``. The netlists, databases, DEF, GDS, LEF,
Liberty and SDC files of every stage (1_synth.v to 5_11_trunk.odb,
6_final.odb, 6_final.v, 6_final_pg.v, 6_final.gds and the hand-off views),
the trunk and detour lists and the synthesis constraints are byte for byte
run s10's. The 22 SPEF files differ only in their ``*DATE`` line, and the
seal ring's 6_1_sealring.gds only in the dates of its library and cell
records, both the time of writing. The own checks' records
(current density, insertion delay, routing layers, worst paths) are the same
text as runs/signoff_s10's; those of the scan shift and the four-state
reset differ only in the clone's path and the wall-clock times.

The figures in the README and in the release notes are therefore those of
this run as well as run s10's. No difference needed an explanation or a fix.

The comparison tool was seen to fail on bad inputs: with one recorded
figure changed in a copy of runs/signoff.csv (setup slack 0.265013 to
0.265014) it exits 1 with ``DIFFERS: 1: setup_slack_ns``, and with one input
hash changed in a copy of the reference (6_final.odb) it exits 1 with
``DIFFERS: 1: input build/venc_chip/6_final.odb differs``.

What was not run
----------------

CI (``make ci`` through .ci/run) was not run for this record; it passed on
commit 11af50b, the release's design commit, in 1,204 s. The retry of
the 'tool:' row was not made, since ``signoff --version`` is still 1.6d.
