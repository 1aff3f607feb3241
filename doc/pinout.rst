Pinout
======

``venc_chip`` has 80 pads, 20 on each side of a die 3092.04 um square, of which
48 carry signals and 32 carry supplies. The table lists every pad in
its side's order: the west and east sides from south to north, the north and
south sides from west to east. Positions are in um from the die's lower left
corner, at the centre of the pad cell and at the centre of the 70 um bond pad
outside it. The port pin of each signal is its bond pad, on TopMetal2. The
order is that of the ``PADS_*`` lists in ``flow/config.mk``, which
:doc:`floorplan` shows by instance name, and this table is the one to use
for bonding and board design.

The clock column gives the clock that times the port in the func mode. Scan
ports are timed in the shift mode on the clock of their chain. rst_n is
asynchronous, and test_mode and scan_en are static in function (both tied
low). Signal directions and the meaning of each port are in :doc:`interface`.

This document is generated from run s11's ``6_final.odb`` by
``openroad -python -exit runs/tools/pinout.py s11 BUILD_DIR doc/pinout.rst CSV``,
which also writes the table as ``runs/signoff_s11/pinout.csv``.

Supply pads
-----------

=====  ====  =================  ================================
Net    Pads  Pad cell           Sides
=====  ====  =================  ================================
VDD    6     sg13g2_IOPadVdd    2 west, 1 north, 2 east, 1 south
VSS    6     sg13g2_IOPadVss    1 west, 2 north, 1 east, 2 south
IOVDD  10    sg13g2_IOPadIOVdd  3 west, 4 north, 3 east
IOVSS  10    sg13g2_IOPadIOVss  2 west, 5 north, 2 east, 1 south
=====  ====  =================  ================================

VDD and VSS are the 1.2 V core supply and IOVDD and IOVSS the 3.3 V pad
supply. The pad cells' own supply rails join every pad of a net around the
ring by abutment.

Pads
----

=====  =====  ===============  ============  ======  ================  ===================  =======  =======  =======  =======
Side   Order  Pad              Signal        Dir     Clock             Pad cell             Pad x    Pad y    Bond x   Bond y
=====  =====  ===============  ============  ======  ================  ===================  =======  =======  =======  =======
West   1      pad_iovdd_w0     IOVDD         power                     sg13g2_IOPadIOVdd    230.00   381.00   105.00   381.00
West   2      pad_vid_data_0   vid_data[0]   in      vid_clk           sg13g2_IOPadIn       230.00   504.00   105.00   504.00
West   3      pad_vid_data_1   vid_data[1]   in      vid_clk           sg13g2_IOPadIn       230.00   627.00   105.00   627.00
West   4      pad_vdd_w0       VDD           power                     sg13g2_IOPadVdd      230.00   749.00   105.00   749.00
West   5      pad_vid_data_2   vid_data[2]   in      vid_clk           sg13g2_IOPadIn       230.00   872.00   105.00   872.00
West   6      pad_vid_data_3   vid_data[3]   in      vid_clk           sg13g2_IOPadIn       230.00   994.00   105.00   994.00
West   7      pad_iovss_w0     IOVSS         ground                    sg13g2_IOPadIOVss    230.00   1117.00  105.00   1117.00
West   8      pad_vid_data_4   vid_data[4]   in      vid_clk           sg13g2_IOPadIn       230.00   1240.00  105.00   1240.00
West   9      pad_vid_data_5   vid_data[5]   in      vid_clk           sg13g2_IOPadIn       230.00   1362.00  105.00   1362.00
West   10     pad_vss_w0       VSS           ground                    sg13g2_IOPadVss      230.00   1485.00  105.00   1485.00
West   11     pad_vid_data_6   vid_data[6]   in      vid_clk           sg13g2_IOPadIn       230.00   1607.00  105.00   1607.00
West   12     pad_vid_data_7   vid_data[7]   in      vid_clk           sg13g2_IOPadIn       230.00   1730.00  105.00   1730.00
West   13     pad_iovdd_w1     IOVDD         power                     sg13g2_IOPadIOVdd    230.00   1853.00  105.00   1853.00
West   14     pad_vid_data_8   vid_data[8]   in      vid_clk           sg13g2_IOPadIn       230.00   1975.00  105.00   1975.00
West   15     pad_vid_data_9   vid_data[9]   in      vid_clk           sg13g2_IOPadIn       230.00   2098.00  105.00   2098.00
West   16     pad_vdd_w1       VDD           power                     sg13g2_IOPadVdd      230.00   2220.00  105.00   2220.00
West   17     pad_vid_data_10  vid_data[10]  in      vid_clk           sg13g2_IOPadIn       230.00   2343.00  105.00   2343.00
West   18     pad_vid_data_11  vid_data[11]  in      vid_clk           sg13g2_IOPadIn       230.00   2466.00  105.00   2466.00
West   19     pad_iovss_w1     IOVSS         ground                    sg13g2_IOPadIOVss    230.00   2588.00  105.00   2588.00
West   20     pad_iovdd_w2     IOVDD         power                     sg13g2_IOPadIOVdd    230.00   2711.00  105.00   2711.00
North  1      pad_iovdd_n0     IOVDD         power                     sg13g2_IOPadIOVdd    381.00   2862.00  381.00   2987.00
North  2      pad_vid_data_12  vid_data[12]  in      vid_clk           sg13g2_IOPadIn       504.00   2862.00  504.00   2987.00
North  3      pad_vid_data_13  vid_data[13]  in      vid_clk           sg13g2_IOPadIn       627.00   2862.00  627.00   2987.00
North  4      pad_iovss_n0     IOVSS         ground                    sg13g2_IOPadIOVss    749.00   2862.00  749.00   2987.00
North  5      pad_vid_data_14  vid_data[14]  in      vid_clk           sg13g2_IOPadIn       872.00   2862.00  872.00   2987.00
North  6      pad_vid_data_15  vid_data[15]  in      vid_clk           sg13g2_IOPadIn       994.00   2862.00  994.00   2987.00
North  7      pad_vss_n0       VSS           ground                    sg13g2_IOPadVss      1117.00  2862.00  1117.00  2987.00
North  8      pad_vid_data_16  vid_data[16]  in      vid_clk           sg13g2_IOPadIn       1240.00  2862.00  1240.00  2987.00
North  9      pad_vid_data_17  vid_data[17]  in      vid_clk           sg13g2_IOPadIn       1362.00  2862.00  1362.00  2987.00
North  10     pad_iovdd_n1     IOVDD         power                     sg13g2_IOPadIOVdd    1485.00  2862.00  1485.00  2987.00
North  11     pad_vid_data_18  vid_data[18]  in      vid_clk           sg13g2_IOPadIn       1607.00  2862.00  1607.00  2987.00
North  12     pad_vid_data_19  vid_data[19]  in      vid_clk           sg13g2_IOPadIn       1730.00  2862.00  1730.00  2987.00
North  13     pad_iovss_n1     IOVSS         ground                    sg13g2_IOPadIOVss    1853.00  2862.00  1853.00  2987.00
North  14     pad_vdd_n0       VDD           power                     sg13g2_IOPadVdd      1975.00  2862.00  1975.00  2987.00
North  15     pad_iovdd_n2     IOVDD         power                     sg13g2_IOPadIOVdd    2098.00  2862.00  2098.00  2987.00
North  16     pad_iovss_n2     IOVSS         ground                    sg13g2_IOPadIOVss    2220.00  2862.00  2220.00  2987.00
North  17     pad_vss_n1       VSS           ground                    sg13g2_IOPadVss      2343.00  2862.00  2343.00  2987.00
North  18     pad_iovdd_n3     IOVDD         power                     sg13g2_IOPadIOVdd    2466.00  2862.00  2466.00  2987.00
North  19     pad_iovss_n3     IOVSS         ground                    sg13g2_IOPadIOVss    2588.00  2862.00  2588.00  2987.00
North  20     pad_iovss_n4     IOVSS         ground                    sg13g2_IOPadIOVss    2711.00  2862.00  2711.00  2987.00
East   1      pad_iovdd_e0     IOVDD         power                     sg13g2_IOPadIOVdd    2862.00  381.00   2987.00  381.00
East   2      pad_out_data_0   out_data[0]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  504.00   2987.00  504.00
East   3      pad_out_data_1   out_data[1]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  627.00   2987.00  627.00
East   4      pad_vss_e0       VSS           ground                    sg13g2_IOPadVss      2862.00  749.00   2987.00  749.00
East   5      pad_out_data_2   out_data[2]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  872.00   2987.00  872.00
East   6      pad_out_data_3   out_data[3]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  994.00   2987.00  994.00
East   7      pad_iovss_e0     IOVSS         ground                    sg13g2_IOPadIOVss    2862.00  1117.00  2987.00  1117.00
East   8      pad_out_data_4   out_data[4]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  1240.00  2987.00  1240.00
East   9      pad_out_data_5   out_data[5]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  1362.00  2987.00  1362.00
East   10     pad_vdd_e0       VDD           power                     sg13g2_IOPadVdd      2862.00  1485.00  2987.00  1485.00
East   11     pad_out_data_6   out_data[6]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  1607.00  2987.00  1607.00
East   12     pad_out_data_7   out_data[7]   out     sys_clk           sg13g2_IOPadOut30mA  2862.00  1730.00  2987.00  1730.00
East   13     pad_iovdd_e1     IOVDD         power                     sg13g2_IOPadIOVdd    2862.00  1853.00  2987.00  1853.00
East   14     pad_out_valid    out_valid     out     sys_clk           sg13g2_IOPadOut30mA  2862.00  1975.00  2987.00  1975.00
East   15     pad_ring_out     ring_out      out     sys_clk           sg13g2_IOPadOut30mA  2862.00  2098.00  2987.00  2098.00
East   16     pad_vdd_e1       VDD           power                     sg13g2_IOPadVdd      2862.00  2220.00  2987.00  2220.00
East   17     pad_ring_in      ring_in       in      sys_clk           sg13g2_IOPadIn       2862.00  2343.00  2987.00  2343.00
East   18     pad_ring_en      ring_en       in      sys_clk           sg13g2_IOPadIn       2862.00  2466.00  2987.00  2466.00
East   19     pad_iovss_e1     IOVSS         ground                    sg13g2_IOPadIOVss    2862.00  2588.00  2987.00  2588.00
East   20     pad_iovdd_e2     IOVDD         power                     sg13g2_IOPadIOVdd    2862.00  2711.00  2987.00  2711.00
South  1      pad_vid_clk      vid_clk       in      clock vid_clk     sg13g2_IOPadIn       381.00   230.00   381.00   105.00
South  2      pad_vss_s0       VSS           ground                    sg13g2_IOPadVss      504.00   230.00   504.00   105.00
South  3      pad_rst_n        rst_n         in      asynchronous      sg13g2_IOPadIn       627.00   230.00   627.00   105.00
South  4      pad_test_mode    test_mode     in      static            sg13g2_IOPadIn       749.00   230.00   749.00   105.00
South  5      pad_scan_en      scan_en       in      static            sg13g2_IOPadIn       872.00   230.00   872.00   105.00
South  6      pad_scan_in_0    scan_in[0]    in      core_clk (shift)  sg13g2_IOPadIn       994.00   230.00   994.00   105.00
South  7      pad_scan_in_1    scan_in[1]    in      core_clk (shift)  sg13g2_IOPadIn       1117.00  230.00   1117.00  105.00
South  8      pad_scan_in_2    scan_in[2]    in      core_clk (shift)  sg13g2_IOPadIn       1240.00  230.00   1240.00  105.00
South  9      pad_iovss_s0     IOVSS         ground                    sg13g2_IOPadIOVss    1362.00  230.00   1362.00  105.00
South  10     pad_core_clk     core_clk      in      clock core_clk    sg13g2_IOPadIn       1485.00  230.00   1485.00  105.00
South  11     pad_vdd_s0       VDD           power                     sg13g2_IOPadVdd      1607.00  230.00   1607.00  105.00
South  12     pad_scan_in_3    scan_in[3]    in      vid_clk (shift)   sg13g2_IOPadIn       1730.00  230.00   1730.00  105.00
South  13     pad_scan_in_4    scan_in[4]    in      sys_clk (shift)   sg13g2_IOPadIn       1853.00  230.00   1853.00  105.00
South  14     pad_scan_out_0   scan_out[0]   out     core_clk (shift)  sg13g2_IOPadOut30mA  1975.00  230.00   1975.00  105.00
South  15     pad_scan_out_1   scan_out[1]   out     core_clk (shift)  sg13g2_IOPadOut30mA  2098.00  230.00   2098.00  105.00
South  16     pad_scan_out_2   scan_out[2]   out     core_clk (shift)  sg13g2_IOPadOut30mA  2220.00  230.00   2220.00  105.00
South  17     pad_vss_s1       VSS           ground                    sg13g2_IOPadVss      2343.00  230.00   2343.00  105.00
South  18     pad_scan_out_3   scan_out[3]   out     vid_clk (shift)   sg13g2_IOPadOut30mA  2466.00  230.00   2466.00  105.00
South  19     pad_scan_out_4   scan_out[4]   out     sys_clk (shift)   sg13g2_IOPadOut30mA  2588.00  230.00   2588.00  105.00
South  20     pad_sys_clk      sys_clk       in      clock sys_clk     sg13g2_IOPadIn       2711.00  230.00   2711.00  105.00
=====  =====  ===============  ============  ======  ================  ===================  =======  =======  =======  =======

The pad cells used are sg13g2_IOPadIOVdd (10), sg13g2_IOPadIOVss (10), sg13g2_IOPadIn (33), sg13g2_IOPadOut30mA (15), sg13g2_IOPadVdd (6), sg13g2_IOPadVss (6).
