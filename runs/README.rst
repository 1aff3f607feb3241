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
=====================  ========  =========  ===========  ========  ========  ========  ======  ==============  ====================

The placed runs report WNS as 0.000 when no path fails; the worst slack of
place_nc12 is in place_nc12/worst_path.txt.

In run_m the DRC column gives the open nets that sign-off found (97), since
the kit deck passes. eco_k8 was checked with sign-off's routing and
parasitics items only. eco_q's figures are from the final stage's own report
(both corners in one session; -0.151 ns is its worst hold of either corner).
Run v is run u's second pass signed off; eco_u3 is run u's third pass, whose
WNS is the repair's own figure before detailed routing, and which ended with
one antenna net. eco_2 stopped in detailed routing (DRT-0206). Run w is
the third pass on run u's second pass, signed off; its verdict FAIL came from
two stale pending rows (route.rst). Run x is the fourth pass on run w's
third, signed off. Run y is the fourth pass on heavier
wires, a failed attempt (one antenna net); its DRC column counts that net.
eco_z1 is the fifth pass on run x's fourth, routed over every kept wire,
which stopped on 98 cut trunk nets (its DRC column). Run z is the fifth
pass with the trunk routed afresh, signed off, the run of record until run zc. rebuild
is ``make signoff`` in a clean checkout of commit 6f52002, which rebuilt
run z's databases exactly. Run t widened the trunk's pin-access tapers
on run z's database and failed sign-off on Metal2 spacing (its DRC column:
98 routing markers and 70 of the kit's deck), a failed attempt. Run za
widened them with stage 5_11_trunk, which routes the nets beside them
afresh around the held trunk, and failed sign-off at the SRAM clock pins
(its DRC column: 20 routing markers and 14 of the kit's deck). Run zc is
the stage as committed, with the tapers at macro pins left narrow, signed
off with ``--record``: the run of record until run s4.

trial_s1 and trial_s2 gave the trunk's SRAM clock pins leaf nets of their
own in the last ECO pass on run z's fourth; their figures are OpenROAD's
timing on that pass's own extraction (func; hold at the fast corner).
Neither was signed off for the hold miss; trial_s1 went on through the
trunk stage only, to try its moves. Run s3 did it in the third pass
on run x's second, with the trunk stage moving the cells beside its
markers: no narrow trunk segment, but sign-off failed it on three Metal2
notches within widened trunk nets (its DRC column: 3 routing markers and 2
of the kit's deck), a failed attempt. rebuild_s3 is a clean clone of
commit 680bd3d rebuilt through the second ECO pass and then made with the
flow of run s3 from the third: its databases are run s3's byte for byte,
and its sign-off was stopped after routing failed on the same three
markers (its DRC column). Run s4 is run s3's last pass through the trunk
stage with the taper at each notch kept narrow, signed off twice (the
second time with ``--record``): the run of record until run s5. Run s5 is
the same pass through the trunk stage with each notch filled with the
net's own metal, signed off twice likewise: the run of record until run s9. rebuild_s5
is ``make signoff`` in a clean clone (commit 6f32837 through the fifth ECO
pass, then d4da23c), which made run s5's databases and GDS byte for byte.
rebuild2_s5 is ``make signoff`` in a clean clone of commit 3ab68d2 in one
make, from synthesis to sign-off, which made them byte for byte again.
Runs s6 and s7 are rebuild2_s5's 5_9_eco.odb through the last ECO pass
with diodes given to macro signal inputs that ECO buffers had left
without one (``MACRO_DIODES`` 1 and 2), then the trunk stage and
``make signoff``: both SIGNOFF OPEN with 29 items passing and every
project check passing, both failed attempts at the stricter antenna
deck's one marker, which sits on an SRAM clock net (route.rst). Run s8
(``MACRO_DIODES = 3``) also gave the macro clock pins diodes: that marker
went, another came on bs_a3's clock pins, and sign-off failed on hold at
the fast and typical corners (SIGNOFF FAIL; hold in the row is at the fast
corner), a failed attempt too. Run s9 (``MACRO_DIODES = 4``) judges the
SRAM inputs by the cumulative antenna ratio with the pin's own from the
LEF, which check_antennas leaves out, and gave the four pins within 10%
of the limit a diode each: SIGNOFF OPEN with 29 items passing, every
project check passing and no marker in the stricter deck; signed off a
second time with ``--record``, it is the run of record. rebuild_s9 is
``make signoff`` in a clean clone (commit 0d15c86 through the fourth ECO
pass, then d6e5a0b), which made run s9's databases and GDS byte for byte.
rebuild2_s9 is ``make signoff`` in a clean clone of commit ea1cc65 in one
make, from synthesis to sign-off, which made them byte for byte again.
