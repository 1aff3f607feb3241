Runs
====

Every run that decided something is a row here, failed ones too. Setup and
hold slack are for the func mode at the slow corner unless a row says
otherwise. Placement rows use estimated parasitics and ideal clocks.

=====================  ========  =========  ===========  ========  ========  ========  ======  ==============  ====================
Run                    NUM_CAND  Stage      WNS (ns)     TNS (ns)  Hold      Overflow  DRC     Cell area um2   Record
=====================  ========  =========  ===========  ========  ========  ========  ======  ==============  ====================
size sweep             12 to 20  synthesis  not timed    n/a       n/a       n/a       n/a     see record      size.rst
place_nc16             16        placement  0.000        0.000     not run   not run   n/a     688,432         place.rst
place_nc12             12        placement  +0.027       0.000     not run   not run   n/a     654,487         place.rst
place_cts              12        cts        -0.379       -1.690    +0.053    not run   n/a     654,881         cts.rst
cts_dct                12        cts        -0.047       -0.141    +0.033    not run   n/a     662,227         cts.rst
route_probe            12        groute     not timed    n/a       n/a       see rst   n/a     654,881         route.rst
cts_final              12        cts        -0.198       -0.736    +0.064    not run   n/a     see record      cts.rst
route_probe2           12        groute     not timed    n/a       n/a       see rst   n/a     see record      route.rst
route_probe3           12        groute     not timed    n/a       n/a       4,992     n/a     see record      route.rst
groute_a               12        groute     -0.070       n/a       -0.909    0         n/a     see record      route.rst
fence                  12        cts        -1.064       -8.190    -0.078    stopped   n/a     see record      route.rst
run_k                  12        signoff    -7.070       see rst   -0.876    0         0       1,040,446       signoff_k/summary.txt
run_m                  12        signoff    -6.906       -26.47    -0.912    0         97 op   1,045,093       signoff_m/summary.txt
eco_2                  12        droute     not timed    n/a       n/a       0         stop    n/a             route.rst
eco_k8                 12        droute     not timed    n/a       n/a       0         0 op    n/a             route.rst
run_p                  12        signoff    -0.601       -2.981    -0.096    0         0       see record      signoff_p/summary.txt
eco_q                  12        final      -0.055       -0.055    -0.151    0         n/a     n/a             route.rst
run_r                  12        signoff    -0.049       -0.049    met       0         0       void, see rst   route.rst
run_v                  12        signoff    -0.049       -0.049    +0.020    0         0       1,020,950       signoff_v/summary.txt
eco_u3                 12        droute     -0.063 rep.  n/a       n/a       0         1 ant   n/a             route.rst
run_w                  12        signoff    +0.139       0.000     +0.005    0         0       1,023,735       signoff_w/summary.txt
run_x                  12        signoff    +0.135       0.000     +0.054    0         0       1,024,672       signoff_x/summary.txt
run_y                  12        signoff    +0.047       0.000     +0.002    0         1 ant   1,026,275       signoff_y/summary.txt
eco_z1                 12        droute     not timed    n/a       n/a       0         98 cut  n/a             route.rst
run_z                  12        signoff    +0.135       0.000     +0.046    0         0       1,024,880       signoff_z/summary.txt
rebuild                12        signoff    +0.135       0.000     +0.046    0         0       1,024,880       signoff_rebuild/summary.txt
run_t                  12        signoff    +0.136       0.000     +0.052    0         98+70   1,024,880       signoff_t/summary.txt
run_za                 12        signoff    +0.136       0.000     +0.052    0         20+14   1,024,886       signoff_za/summary.txt
run_zc                 12        signoff    +0.136       0.000     +0.052    0         0       1,024,886       signoff_zc/summary.txt
trial_s1               12        droute     0.000        0.000     -0.055    0         0       n/a             route.rst
trial_s2               12        droute     0.000        0.000     -0.088    0         0       n/a             route.rst
run_s3                 12        signoff    +0.175       0.000     +0.028    0         3+2     1,025,090       signoff_s3/summary.txt
rebuild_s3             12        signoff    stopped      n/a       n/a       0         3       see rst         route.rst
run_s4                 12        signoff    +0.175       0.000     +0.028    0         0       1,025,090       signoff_s4/summary.txt
run_s5                 12        signoff    +0.175       0.000     +0.028    0         0       1,025,090       signoff_s5/summary.txt
rebuild_s5             12        signoff    +0.175       0.000     +0.028    0         0       1,025,090       signoff_rebuild_s5/summary.txt
rebuild2_s5            12        signoff    +0.175       0.000     +0.028    0         0       1,025,090       signoff_rebuild2_s5/summary.txt
run_s6                 12        signoff    +0.186       0.000     +0.034    0         0       1,025,971       signoff_s6/summary.txt
run_s7                 12        signoff    +0.168       0.000     +0.034    0         0       1,025,353       signoff_s7/summary.txt
run_s8                 12        signoff    +0.084       0.000     -0.129    0         0       1,025,497       signoff_s8/summary.txt
run_s9                 12        signoff    +0.172       0.000     +0.029    0         0       1,025,111       signoff_s9/summary.txt
rebuild_s9             12        signoff    +0.172       0.000     +0.029    0         0       1,025,111       signoff_rebuild_s9/summary.txt
rebuild2_s9            12        signoff    +0.172       0.000     +0.029    0         0       1,025,111       signoff_rebuild2_s9/summary.txt
run_s10                12        signoff    +0.265       0.000     +0.024    0         0       1,025,877       signoff_s10/summary.txt
release_1.0            12        signoff    +0.265       0.000     +0.024    0         0       1,025,877       release_1.0.rst
run_s11                12        signoff    +0.170       0.000     +0.041    0         0       1,026,457       signoff_s11/summary.txt
=====================  ========  =========  ===========  ========  ========  ========  ======  ==============  ====================

Notes on the rows:

- Placed runs report WNS as 0.000 when no path fails. The worst slack of
  place_nc12 is in place_nc12/worst_path.txt.
- run_m: the DRC column gives the 97 open nets that sign-off found, since
  the kit deck passes.
- eco_2: the second ECO pass on run m, stopped in detailed routing
  (DRT-0206).
- eco_k8: run m's pass with every detailed wire routed again, checked with
  sign-off's routing, parasitics and antenna items only.
- eco_q: a first try of the second pass. Its figures are from the final
  stage's own report, both corners in one OpenROAD run, and -0.151 ns is
  its worst hold of either corner.
- run_r: the second pass on run p's first, void because its cell names
  start with a digit.
- run_v: run u's second pass (run r's made again with the names fixed),
  signed off.
- eco_u3: run u's third pass. Its WNS is the repair's own figure before
  detailed routing, and it ended with one antenna net.
- run_w: the third pass on run u's second, signed off. Its FAIL came from
  two stale pending rows.
- run_x: the fourth pass on run w's third, signed off.
- run_y: the fourth pass on heavier wires, a failed attempt. Its DRC
  column counts its one antenna net.
- eco_z1: the fifth pass on run x's fourth, routed over every kept wire,
  stopped on 98 cut trunk nets (its DRC column).
- run_z: the fifth pass with the trunk routed afresh, signed off, the run
  of record until run zc. rebuild made it again (below).
- run_t: the trunk's tapers widened on run z's database, failed on Metal2
  spacing (98 routing markers and 70 of the kit's deck), a failed attempt.
- run_za: the same with stage 5_11_trunk, which routes the nets beside the
  trunk afresh, failed at the SRAM clock pins (20 routing markers and 14
  of the kit's deck).
- run_zc: the stage as committed, with the tapers at macro pins left
  narrow, signed off with ``--record``, the run of record until run s4.
- trial_s1, trial_s2: SRAM clock leaf nets in the last ECO pass on run z's
  fourth. Their figures are OpenROAD's timing on that pass's extraction
  (func, hold at the fast corner). Neither was signed off for the hold
  miss, and trial_s1 went on through the trunk stage only.
- run_s3: the split in the third pass on run x's second, with the trunk
  stage's moves, failed on three Metal2 notches (3 routing markers and 2
  of the kit's deck), a failed attempt.
- rebuild_s3: a clean clone of commit 680bd3d through the second ECO pass,
  then run s3's flow from the third. Its databases are run s3's byte for
  byte, and its sign-off was stopped after routing failed on the same
  three markers.
- run_s4: run s3's last pass through the trunk stage with the taper at
  each notch kept narrow, signed off twice (the second time with
  ``--record``), the run of record until run s5.
- run_s5: the same pass with each notch filled with the net's own metal,
  signed off twice likewise, the run of record until run s9.
- run_s6, run_s7: rebuild2_s5's 5_9_eco.odb through the last pass with
  ``MACRO_DIODES`` 1 and 2, the trunk stage and ``make signoff``. Both
  were SIGNOFF OPEN with 29 items and every project check passing, and
  both failed attempts at the stricter antenna deck's marker, which sits
  on an SRAM clock net.
- run_s8: ``MACRO_DIODES = 3``, diodes at the macro clock pins too. The
  marker went, another came on bs_a3's clock pins, and sign-off failed on
  hold at the fast and typical corners (its hold is the fast corner's), a
  failed attempt.
- run_s9: ``MACRO_DIODES = 4``, a diode beside each SRAM input within 10%
  of the antenna limit by its cumulative ratio with the pin's own, the run
  of record until run s10.
- run_s10: the last pass also sizes up or buffers weak drivers on
  critical paths (route.rst, Weak drivers on critical paths), with the
  reset sweeps in the bench, the die-area goal and the faults of the own
  checks. It is the run of record.
- release_1.0: make signoff in a clean clone of commit 11af50b with an
  empty build folder, from synthesis; the same verdict, figures and
  databases as run s10 (release_1.0.rst).
- run_s11: the mended RTL of commit aca250f from synthesis in a clean
  clone, signed off from commit 75bf01e (run_s11.rst). It is the run of
  record and release 1.1's run.
- rebuild, rebuild_s5, rebuild2_s5, rebuild_s9, rebuild2_s9: runs z, s5
  and s9 made again in clean clones (below).

Run of record and its rebuilds
------------------------------

Run s11 is the run of record (runs/signoff_s11, run_s11.rst). It lays
out the mended RTL of commit aca250f with run s10's flow: ``make handoff
THREADS=7`` in a clean clone of that commit with an empty build folder,
from synthesis, then ``make signoff THREADS=10`` with ``--record`` from
the project's checkout at commit 75bf01e on the same build folder. Its
sign-off passed 29 items and the lock item, and wrote runs/signoff.csv
from run s11 (the record item was therefore not compared).

Run s10 was the run of record of release 1.0 (runs/signoff_s10,
route.rst). It is run s9 with a new step in the last ECO pass. ``make signoff`` (7 threads) ran
in a clean clone of commit 57f2242 whose build folder held run s9's
databases up to 5_9_eco.odb, marked current with ``make -t``, and made
everything from the last pass on. Its sign-off passed 29 items, the record
item against run s9's runs/signoff.csv among them (19 of 19 figures), and
the lock item was not applicable there because the clone had no copy of
the locked limits beside it. A second sign-off of the same build from the
project's checkout, with ``--record``, passed the lock item as well, gave
the same 133 figures but the simulation's run time, and wrote
runs/signoff.csv from run s10 (runs/signoff_s10/summary.txt). No rebuild of run s10 in a clean clone
from synthesis has been run yet.

Run s9 is run s5
with a new last ECO pass. A copy of rebuild2_s5's build folder, whose
databases up to 5_9_eco.odb are run s5's byte for byte, went through
``make signoff MACRO_DIODES=4`` (7 threads) with the flow of commit
141af49, from the last ECO pass to sign-off, and that setting is the
default from the next commit on. Its first sign-off passed 29 items, the
record item against run s5's runs/signoff.csv among them (19 of 19
figures). The second, with ``--record``, gave the same 133 figures but the
simulation's run time and wrote runs/signoff.csv from run s9.

Run s5 was made in three steps, and the build folders of runs s3 and s5
were set up by hand. Run s3 took run x's 5_7_eco.odb through the flow of
commit c3fad31 with the SRAM clock split on (7 threads). Run s4 is run s3's 5_10_eco.odb
through the trunk stage of commit 5229077, and run s5 is the same
database through the trunk stage of commit 829c8d8 with
``SRAM_CLOCK_SPLIT = 1``, ``TRUNK_NUDGE = 2`` and ``TRUNK_NOTCH = 2``
(7 threads), the defaults from that commit on.

Each rebuild ran ``make signoff`` at 8 threads in a clean clone, beside
other runs:

============  ===========================================  ============  =====================
Rebuild       Clean clone                                  Time          Made again
============  ===========================================  ============  =====================
rebuild       6f52002, one make                            not recorded  run z
rebuild_s3    680bd3d, then 65fd622 and c3fad31 from 5_8   not recorded  run s3
rebuild_s5    6f32837, then d4da23c from the trunk stage   not recorded  run s5
rebuild2_s5   3ab68d2, one make                            3 h 40 min    run s5
rebuild_s9    0d15c86, then d6e5a0b from the last pass     about 4 h     run s9
rebuild2_s9   ea1cc65, one make                            about 4 h     run s9
============  ===========================================  ============  =====================

Where a rebuild changed commits, make was stopped when it reached the
stage named, and the clone was moved on. The flow of the later commit
differs before that stage in comments only, or for rebuild_s3 only by the
split's code, which the first two passes do not call. For rebuild_s9 the
earlier stages' outputs were marked current with ``make -t``, since
flow/groute.tcl had changed in its comments. These files were the same
byte for byte:

- rebuild: 5_9_eco.odb as run x's, 5_10_eco.odb as run z's (made there at
  3 threads), and the final netlist. The SPEF differed only in its date
  line.
- rebuild_s3: 5_7_eco.odb as run x's, and 5_8_eco.odb, 5_10_eco.odb,
  5_11_trunk.odb and 6_final.odb as run s3's (made there at 7 threads).
- rebuild_s5: 5_7_eco.odb as run x's, 5_8_eco.odb to 5_10_eco.odb as run
  s3's, and 5_11_trunk.odb, 6_final.odb, 6_final.def and 6_final.gds as
  run s5's (made there at 7 threads).
- rebuild2_s5: every database from 5_3_droute.odb on as run x's, run s3's
  or run s5's, and 6_final.def, 6_final.gds and 6_final.v. The SPEF files
  differed only in their date line.
- rebuild_s9 and rebuild2_s9: 1_synth.v to 5_9_eco.odb as run s5's, and
  5_10_eco.odb to 6_final.gds and 6_final.v as run s9's (its last pass
  made at 7 threads). The SPEF files differed only in their date line.

But for rebuild_s3, whose sign-off was stopped after the routing item
failed on run s3's three markers, each rebuild gave SIGNOFF OPEN with 29
items passing, routing's top_layer open, and the record item passing
against runs/signoff.csv as the run it made wrote it. rebuild's setup
(+0.135309 ns) and hold (+0.046386 ns) were run z's exactly, and its
project checks gave run z's results, the trunk-width check failing on the same 236 segments.
The later rebuilds gave all 133 figures of their run but the simulation's
run time, and every project check in ``make signoff`` passed, the trunk
check's joining test included from rebuild2_s5 on. rebuild2_s9 shows that
run s9 is made from committed files by one ``make signoff``, with no
database set up by hand. Records are in runs/signoff_rebuild,
runs/signoff_rebuild_s5, runs/signoff_rebuild2_s5, runs/signoff_rebuild_s9
and runs/signoff_rebuild2_s9, each with compare.txt but the first.

CI (``.ci/run`` in a clean clone with an empty HOME) passed each time it
was run as these changes landed. With the reset sweeps in the bench it
passed on commit 3ee636b at 6 threads in 18 min 12 s. Before them it passed on commits a5b3c32, 64244a3 and d4da23c,
on a71dd45 (6 threads, about 14 minutes), 52b66c6 (8 threads, about 10
minutes), 0d15c86 and 80a792e (6 threads, 10 and 12 minutes), and on the
last six at 6 threads:

========  ============
Commit    CI time
========  ============
ff086cf   12 min 26 s
74e786e   9 min 51 s
a3d4696   11 min 26 s
1ccd812   11 min 1 s
dadb6c6   10 min 9 s
a38cd45   9 min 48 s
========  ============

Neither the last ECO pass nor the trunk stage is part of CI's flow.
