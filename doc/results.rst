Results
=======

``venc_chip`` is delivered as GDS with seal ring and fill, together with the
views listed in :doc:`integration`. This document gives the results that the
acceptance asks for with that GDS: the pinout, the static IR drop, the supply
current density, scan and memory BIST. Every figure here is from run s11, the
run of record, and is read from its final database (``6_final.odb``), from
its sign-off report (``report.json`` and the ``ir`` and ``gatesim``
folders of ``build/signoff``) and from the logs of its ``make signoff``.

Run s11 ends with ``SIGNOFF OPEN``: 29 sign-off items pass, none fails, and
one item is open on the pending list, a fault of the command that
:doc:`integration` describes under Known limits. The design is therefore not
signed off. Each of the project's own checks in ``make signoff`` passes on
run s11.

=================  =====================================  =======================================================
Item               Requirement                            Run s11
=================  =====================================  =======================================================
Pinout             80 pads, 48 of them signals, the       80 pads, 20 a side, listed in :doc:`pinout`
                   previous part's sides
IR drop            under 2% per rail at 1.25 times the    0.83% on VSS and 0.74% on VDD, derived from 0.66% and
                   power window's power                   0.59% measured at the window's power
Current density    under 60% of the LEF's DC limits at    worst 97.5% of that allowance (Metal1 of VDD), no
                   1.25 times that power, pads included   segment or cut over it
Scan               five chains that shift exactly, and    all five shift exactly on the final netlist, capture
                   timing in capture                      setup +0.170 ns and hold +0.041 ns
Memory BIST        all 13 macros through the ring on      clean on all 13, and each of three stuck cells found
                   the final netlist                      in its own macro
=================  =====================================  =======================================================

The excerpts and pictures quoted below are in ``runs/signoff_s11``. Each is
written by a script in ``runs/tools`` from the run's folders, so a later run
of record replaces them by running the same commands (see Regenerating the
figures).

Pinout
------

The pinout, with every pad's side, order, position, signal, direction, pad
cell and clock, and the supply pads, is in :doc:`pinout`. It is generated
from run s11's final database. The chip has 48 signal pads and 32 supply pads.

=====  =============================================================  =================================
Side   Signals                                                        Supply pads
=====  =============================================================  =================================
West   vid_data[11:0]                                                 2 VDD, 1 VSS, 3 IOVDD, 2 IOVSS
North  vid_data[19:12] at the west end                                1 VDD, 2 VSS, 4 IOVDD, 5 IOVSS
East   out_data[7:0], out_valid, ring_out, ring_in, ring_en           2 VDD, 1 VSS, 3 IOVDD, 2 IOVSS
South  vid_clk, rst_n, test_mode, scan_en, scan_in[4:0], core_clk,    1 VDD, 2 VSS, 1 IOVSS
       scan_out[4:0], sys_clk
=====  =============================================================  =================================

IR drop
-------

Sign-off's ir check computes the static drop of each core supply rail at the
power of its power item, which is the power of the workload run over the
power window. It does not scale that power. Its limit in
``signoff/venc_chip.limits.toml`` is therefore 1.6% at the window's power,
which is the 2% at 1.25 times the power that the specification asks for.
venc_chip is one flat level, so the whole limit applies here.

==========================  =================================================================
Power window                Value in run s11
==========================  =================================================================
Workload run                ``test=workload``, noise at full field rate
Window                      562,961 to 706,450 ns of the run (``bench_power_from_ns`` and
                            ``bench_power_to_ns``), 143,489 ns, from the first byte of
                            band 1's segment 0 to that of its segment 10 on the bus
Power                       75.29 mW in the func mode at the typical corner (1.2 V, 25 C)
Pad cells' share            8.62 mW, which the drop analysis leaves out
Power behind the drop       66.7 mW on VDD and VSS
==========================  =================================================================

The drop was measured at 1.0 times the power, and the drop at 1.25 times was
not measured. It is derived as the measured drop times 1.25, because on a
fixed grid with fixed feed points a static drop is proportional to the
current.

=====  ==================  ==================  ===================  ========================================
Rail   Measured, 1.0 x     Derived, 1.25 x     Limit at 1.25 x      Worst cell pin
=====  ==================  ==================  ===================  ========================================
VDD    7.12 mV (0.594%)    8.90 mV (0.742%)    24 mV (2%)           clkbuf_leaf_279_core_clk_pad_regs at
                                                                    (1985.04, 1943.43)
VSS    7.92 mV (0.660%)    9.90 mV (0.825%)    24 mV (2%)           clkbuf_7_83_0_core_clk_pad_regs at
                                                                    (2075.76, 1954.65)
=====  ==================  ==================  ===================  ========================================

The analysis is static, with an ideal supply at each of the six bond pads of
a rail on TopMetal2. The pads' own current is left out, IOVDD and IOVSS are
not analysed because they feed no logic cell or macro, and the activity
comes from a simulation without cell delays, so glitch power is not counted.
The package and bond wires are not part of the analysis. The source lines are
in ``runs/signoff_s11/ir_drop.txt``.

The maps show the worst drop at any cell pin in each 20 um square of the die,
drawn from sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. The
red squares are the bond pads that feed the rail. The macros and the space
between the pad ring and the core are blank because they hold no cell pins. The drop is largest in the logic between the band store and the
coefficient buffers, which lies farthest from every supply pad.

.. image:: ../runs/signoff_s11/ir_drop_vdd.png
   :alt: Static drop on VDD in run s11

.. image:: ../runs/signoff_s11/ir_drop_vss.png
   :alt: Static drop on VSS in run s11

Current density
---------------

``checks/current_density.py`` (``make check-current``) takes the current of
every segment and via of the grid from sign-off's ir analysis, scales it by
1.25 and compares it with 60% of the ``DCCURRENTDENSITY AVERAGE`` of its
layer in the kit's technology LEF. Each wire is judged over the narrowest
cross-section of the net's metal along it, which includes the supply pins of
every cell, macro and pad cell, so the pad connections and the pad ring's
own rails are judged like the rest of the grid. Each via is judged per cut.

===========  =============  ===============
Layers       LEF limit      Allowed (60%)
===========  =============  ===============
Metal1       1 mA/um        0.6 mA/um
Metal2 to 5  2 mA/um        1.2 mA/um
TopMetal1    15 mA/um       9 mA/um
TopMetal2    16 mA/um       9.6 mA/um
Via1 to 4    0.4 mA a cut   0.24 mA a cut
TopVia1      1.4 mA a cut   0.84 mA a cut
TopVia2      10 mA a cut    6 mA a cut
===========  =============  ===============

In run s11 none of the 464,695 rows of VDD and 465,415 rows of VSS is over
the allowed density. The table gives the worst use of each layer and via type
on each rail, as a share of the allowed density, and where the worse of the
two lies. A via type's name gives its layers, the size of its array in nm and
its rows and columns of cuts. "Core grid" is the grid over the standard
cells, "core ring" the ring and its joints between the core and the pads, and
a pad name a place inside that pad cell.

=========  ====================================  ======  ======  ==============================
Layer      Type                                  VDD     VSS     Worse one lies
=========  ====================================  ======  ======  ==============================
Metal1     wires                                 97.5%   96.6%   core grid
Via1       via1_2_1300_440_1_3_410_410           4.8%            core grid
Via1       via1_2_20000_440_1_49_410_410         3.7%    3.8%    core ring
Via1       via1_2_2200_440_1_5_410_410           8.6%    11.3%   core grid
Metal2     wires                                 7.2%    6.6%    core ring
Via2       via2_3_1300_440_1_3_410_410           4.8%            core grid
Via2       via2_3_20000_440_1_49_410_410         2.2%    2.0%    core ring
Via2       via2_3_2200_440_1_5_410_410           8.6%    11.3%   core grid
Metal3     wires                                 10.5%   9.4%    in pad_out_data_5
Via3       via3_4_1300_440_1_3_410_410           4.8%            core grid
Via3       via3_4_20000_440_1_49_410_410         1.8%    1.7%    core ring
Via3       via3_4_2200_440_1_5_410_410           8.6%    11.3%   core grid
Metal4     wires                                 10.5%   9.4%    in pad_out_data_5
Via4       via4_5_1300_440_1_3_410_410           4.8%            core grid
Via4       via4_5_20000_440_1_49_410_410         2.9%    2.7%    core ring
Via4       via4_5_2200_440_1_5_410_410           8.6%    11.3%   core grid
Via4       via4_5_2810_1840_4_6_480_480          1.8%            over bs_a4
Via4       via4_5_2810_3000_6_6_480_480          3.3%    1.9%    over cb1
Via4       via4_5_4420_3000_6_9_480_480          9.0%    2.6%    over ofifo
Metal5     wires                                 10.9%   9.9%    over cb1
TopVia1    via5_6_1300_440_1_1_840_840           4.1%            core grid
TopVia1    via5_6_20000_440_1_23_840_840         1.2%    1.5%    core ring
TopVia1    via5_6_2200_3000_3_2_840_840          14.2%   9.6%    over ofifo
TopVia1    via5_6_2200_440_1_2_840_840           6.1%    8.1%    core grid
TopMetal1  wires                                 8.3%    9.1%    in pad_vss_w0
TopVia2    via6_7_18000_13330_6_9_1960_1960      3.0%    2.8%    in pad_out_data_6
TopVia2    via6_7_18000_20000_10_9_1960_1960             0.4%    in pad_vdd_e1
TopVia2    via6_7_18000_3330_1_9_1960_1960               4.5%    core ring
TopVia2    via6_7_20000_13330_6_10_1960_1960     2.4%    3.9%    core ring
TopVia2    via6_7_20000_20000_10_10_1960_1960    2.9%    2.5%    core ring
TopVia2    via6_7_20000_2200_1_10_1960_1960      6.6%    6.1%    core ring
TopVia2    via6_7_20000_3330_1_10_1960_1960              3.1%    core ring
TopVia2    via6_7_2200_20000_10_1_1960_1960      3.2%    3.4%    core ring
TopVia2    via6_7_2200_2200_1_1_1960_1960        10.7%   10.4%   core grid
TopMetal2  wires                                 10.9%   10.0%   core grid
=========  ====================================  ======  ======  ==============================

A blank cell means that the rail has no via of that type. The worst use on
the chip is 97.5% of the allowance, on a Metal1 rail of VDD at
(2708.36, 1792.39), which is 0.585 mA/um or 58.5% of the LEF's limit; the
worst on VSS is 96.6%, at (1384.38, 1501.16). Both lie at sg13g2_buf_8
cells: the VDD point at the east end of a row, 2 um from the core ring,
beside wire9660 (sg13g2_buf_8) and wire9657 (sg13g2_buf_4), and the VSS
point where two buffers that the ECO passes added for slew and
capacitance (eco5_9_elbuf_210996 and eco5_8_elbuf_3110911) abut. The
margin is therefore 2.5% of the allowance. Run s10's worst was 65.8%; the
cells at its worst points were not compared with these. Every other layer
stays below 15% of the allowance. In the pad connections the worst are the
pad ring's Metal3 and Metal4 rails of VDD at 10.5% and the TopMetal1 of
pad_vss_w0 at 9.1%. The figures come from the check's log
(``logs/check_current.log``), and ``runs/signoff_s11/current_use.txt`` lists
them for each rail with the place of every worst segment.

Scan
----

Every flip-flop is a scan flip-flop on one of five chains, each within one
clock domain. The chains are stitched by location after global placement.
The lengths are those of the final netlist (``reports/scan_chains.txt`` of
the build folder).

=====  ========  ===========  ============  ==========
Chain  Clock     Input        Output        Flip-flops
=====  ========  ===========  ============  ==========
0      core_clk  scan_in[0]   scan_out[0]   2,275
1      core_clk  scan_in[1]   scan_out[1]   2,275
2      core_clk  scan_in[2]   scan_out[2]   2,274
3      vid_clk   scan_in[3]   scan_out[3]   471
4      sys_clk   scan_in[4]   scan_out[4]   891
=====  ========  ===========  ============  ==========

The 8,186 scan flip-flops of the netlist are all on the chains.
``checks/scan_shift.py`` (``make check-scan``) simulated run s11's final
netlist in Icarus with every clock at 50 ns, test_mode 1 and rst_n high. Each
chain shifted its own pseudo-random stream of 2,376 bits, and every bit came
out of scan_out after exactly the chain's length, with no mismatch on any
chain. With scan_en low, scan_out stayed 0 from the unknown power-up state,
in capture and in function. ``runs/signoff_s11/scan_shift.txt`` holds the
whole log.

Capture is timed by sign-off in its own mode (capture, with test_mode 1 and
scan_en 0, the clocks at their functional periods and rst_n reaching every
register directly). Every capture item passes at the three corners.

=====================  ===========  =============================================================
Check                  Slack        Path
=====================  ===========  =============================================================
Setup, slow corner     +0.170 ns    u_core.u_rate_est.bus_class[0] to
                                    u_core.u_rate_est.g_cand[4].u_cand.u_level.product_high[19]
Hold, fast corner      +0.041 ns    u_core.u_coef_buf.cb0.din[7] to the A_DIN[7] pin of cb1
Recovery, slow corner  +0.378 ns    rst_n to u_core.fifo_b_data[11]
Hold, slow corner      +0.210 ns    u_core.u_band_store.address[4] to the A_ADDR[4] pin of bs_b4
Output setup, slow     +3.029 ns    out_data_core[0] to out_data[0]
=====================  ===========  =============================================================

The hold figure at the fast corner ends on an SRAM pin and rests on the
SRAMs' -55 C view, so it is an estimate (see Known limits in
:doc:`integration`). ``runs/signoff_s11/scan_capture.txt`` lists every capture
item with the chain report and the lines of the shift simulation. No test
patterns and no fault coverage are part of this delivery.

Memory BIST
-----------

``u_mbist`` runs March C- on the twelve single-port macros and port A of the
output FIFO in parallel on core_clk. ``u_mbist_b`` then runs the same march
on port B of the output FIFO on sys_clk. The march is w0, up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0), r0, with all-zero and all-one
words. It takes 5,120 core cycles and 2,560 system cycles, about 114 us at
the nominal clocks.

==================  ==================================  ===========  ========  ========
Macros              Cell                                Port, clock  Words     Fail bit
==================  ==================================  ===========  ========  ========
bs_a0 to bs_a4      RM_IHPSG13_1P_512x64_c2_bm_bist     core_clk     512 x 64  80 to 84
bs_b0 to bs_b4      RM_IHPSG13_1P_512x64_c2_bm_bist     core_clk     512 x 64  85 to 89
cb0, cb1            RM_IHPSG13_1P_512x64_c2_bm_bist     core_clk     512 x 64  90, 91
ofifo               RM_IHPSG13_2P_256x32_c2_bm_bist     A, core_clk  256 x 32  92
ofifo               RM_IHPSG13_2P_256x32_c2_bm_bist     B, sys_clk   256 x 32  93
==================  ==================================  ===========  ========  ========

The test is started and read through the register ring, by the procedure in
:doc:`integration` (the register map is in :doc:`interface`). The
testbench's BIST run follows it: a frame that sets core_reset (R[9]), a later
frame that sets bist_start (R[11]) with core_reset still set, reads until done
(R[94]) is 1, and the fail bits R[92:80], fail_b R[93] and refused R[95]. It
then starts a second run in the same way, and last writes bist_start without
core_reset, which must be refused.

Sign-off's gatesim item runs the testbench's BIST run on run s11's final
netlist, with SRAM models that hold one stuck cell each in bs_a3 (address
500, bit 5 stuck at 0), cb1 (address 450, bit 63 stuck at 1) and ofifo
(address 127, bit 0 stuck at 1). The stuck cells are armed from the second
BIST run on, at addresses that encoding never uses. The item passes from all
four start states (three random seeds and all ones), each printing the same
lines.

==================================  ===========  =================================================
Step of the run                     Time         Ring after it
==================================  ===========  =================================================
bist_start with core_reset held     5.885 us     BIST runs, a second bist_start is ignored
First run done                      125.130 us   done 1, fail 0000, fail_b 0, refused 0
Second run, stuck cells armed       127.905 us
Second run done                     246.746 us   done 1, fail 1808, fail_b 1, refused 0
bist_start without core_reset       255.069 us   refused 1
Field 1 of the video after BIST     752.069 us   60 sync blocks exact and in order
==================================  ===========  =================================================

The fail field reads in hexadecimal with bs_a0 in bit 0. In the second run
1808 sets bits 3, 11 and 12, which are bs_a3, cb1 and port A of ofifo, and
fail_b flags port B of ofifo, which reads the same stuck cell as port A. Each
run took about 119 us from the write to the read that found done, polling
included. After the field, the run resets the chip and cuts two BIST runs
short by releasing core_reset, 5.522 us after bist_start in port A's part
and 69.522 us after it in port B's part. Each time the field that follows
at once has its 60 sync blocks exact and in order, and the ring then reads
done 0, fail 0000 and fail_b 0.
``runs/signoff_s11/bist_final.txt`` holds the item and the run's lines.

Regenerating the figures
------------------------

``runs/tools/pinout.py`` writes :doc:`pinout` and ``pinout.csv``,
``runs/tools/ir_map.py`` draws one drop map, and
``runs/tools/results_excerpts.py`` writes ``ir_drop.txt``,
``current_use.txt``, ``scan_capture.txt`` and ``bist_final.txt``.
``scan_shift.txt`` and ``current_density.txt`` are written by
``runs/tools/records.py`` with the other records of a run. Each script fails
on a missing file or an unreadable line. For run s11, with BUILD for its build
folder and SIGNOFF for its sign-off folder, the commands are::

    openroad -python -exit runs/tools/pinout.py s11 BUILD doc/pinout.rst runs/signoff_s11/pinout.csv
    klayout -zz -r runs/tools/ir_map.py -rd run=s11 -rd signoff_dir=SIGNOFF -rd net=VDD \
        -rd png=runs/signoff_s11/ir_drop_vdd.png
    klayout -zz -r runs/tools/ir_map.py -rd run=s11 -rd signoff_dir=SIGNOFF -rd net=VSS \
        -rd png=runs/signoff_s11/ir_drop_vss.png
    openroad -python -exit runs/tools/results_excerpts.py s11 BUILD SIGNOFF runs/signoff_s11

For a later run of record, give its name, its folders and its own
``runs/signoff_RUN`` folder, and change the paths of the pictures and
excerpts in this document to match.
