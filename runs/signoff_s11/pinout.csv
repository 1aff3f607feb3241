# written by runs/tools/pinout.py from run s11's 6_final.odb
side,order,pad,cell,signal,direction,clock,pad_x_um,pad_y_um,bond_x_um,bond_y_um
West,1,pad_iovdd_w0,sg13g2_IOPadIOVdd,IOVDD,power,,230.00,381.00,105.00,381.00
West,2,pad_vid_data_0,sg13g2_IOPadIn,vid_data[0],in,vid_clk,230.00,504.00,105.00,504.00
West,3,pad_vid_data_1,sg13g2_IOPadIn,vid_data[1],in,vid_clk,230.00,627.00,105.00,627.00
West,4,pad_vdd_w0,sg13g2_IOPadVdd,VDD,power,,230.00,749.00,105.00,749.00
West,5,pad_vid_data_2,sg13g2_IOPadIn,vid_data[2],in,vid_clk,230.00,872.00,105.00,872.00
West,6,pad_vid_data_3,sg13g2_IOPadIn,vid_data[3],in,vid_clk,230.00,994.00,105.00,994.00
West,7,pad_iovss_w0,sg13g2_IOPadIOVss,IOVSS,ground,,230.00,1117.00,105.00,1117.00
West,8,pad_vid_data_4,sg13g2_IOPadIn,vid_data[4],in,vid_clk,230.00,1240.00,105.00,1240.00
West,9,pad_vid_data_5,sg13g2_IOPadIn,vid_data[5],in,vid_clk,230.00,1362.00,105.00,1362.00
West,10,pad_vss_w0,sg13g2_IOPadVss,VSS,ground,,230.00,1485.00,105.00,1485.00
West,11,pad_vid_data_6,sg13g2_IOPadIn,vid_data[6],in,vid_clk,230.00,1607.00,105.00,1607.00
West,12,pad_vid_data_7,sg13g2_IOPadIn,vid_data[7],in,vid_clk,230.00,1730.00,105.00,1730.00
West,13,pad_iovdd_w1,sg13g2_IOPadIOVdd,IOVDD,power,,230.00,1853.00,105.00,1853.00
West,14,pad_vid_data_8,sg13g2_IOPadIn,vid_data[8],in,vid_clk,230.00,1975.00,105.00,1975.00
West,15,pad_vid_data_9,sg13g2_IOPadIn,vid_data[9],in,vid_clk,230.00,2098.00,105.00,2098.00
West,16,pad_vdd_w1,sg13g2_IOPadVdd,VDD,power,,230.00,2220.00,105.00,2220.00
West,17,pad_vid_data_10,sg13g2_IOPadIn,vid_data[10],in,vid_clk,230.00,2343.00,105.00,2343.00
West,18,pad_vid_data_11,sg13g2_IOPadIn,vid_data[11],in,vid_clk,230.00,2466.00,105.00,2466.00
West,19,pad_iovss_w1,sg13g2_IOPadIOVss,IOVSS,ground,,230.00,2588.00,105.00,2588.00
West,20,pad_iovdd_w2,sg13g2_IOPadIOVdd,IOVDD,power,,230.00,2711.00,105.00,2711.00
North,1,pad_iovdd_n0,sg13g2_IOPadIOVdd,IOVDD,power,,381.00,2862.00,381.00,2987.00
North,2,pad_vid_data_12,sg13g2_IOPadIn,vid_data[12],in,vid_clk,504.00,2862.00,504.00,2987.00
North,3,pad_vid_data_13,sg13g2_IOPadIn,vid_data[13],in,vid_clk,627.00,2862.00,627.00,2987.00
North,4,pad_iovss_n0,sg13g2_IOPadIOVss,IOVSS,ground,,749.00,2862.00,749.00,2987.00
North,5,pad_vid_data_14,sg13g2_IOPadIn,vid_data[14],in,vid_clk,872.00,2862.00,872.00,2987.00
North,6,pad_vid_data_15,sg13g2_IOPadIn,vid_data[15],in,vid_clk,994.00,2862.00,994.00,2987.00
North,7,pad_vss_n0,sg13g2_IOPadVss,VSS,ground,,1117.00,2862.00,1117.00,2987.00
North,8,pad_vid_data_16,sg13g2_IOPadIn,vid_data[16],in,vid_clk,1240.00,2862.00,1240.00,2987.00
North,9,pad_vid_data_17,sg13g2_IOPadIn,vid_data[17],in,vid_clk,1362.00,2862.00,1362.00,2987.00
North,10,pad_iovdd_n1,sg13g2_IOPadIOVdd,IOVDD,power,,1485.00,2862.00,1485.00,2987.00
North,11,pad_vid_data_18,sg13g2_IOPadIn,vid_data[18],in,vid_clk,1607.00,2862.00,1607.00,2987.00
North,12,pad_vid_data_19,sg13g2_IOPadIn,vid_data[19],in,vid_clk,1730.00,2862.00,1730.00,2987.00
North,13,pad_iovss_n1,sg13g2_IOPadIOVss,IOVSS,ground,,1853.00,2862.00,1853.00,2987.00
North,14,pad_vdd_n0,sg13g2_IOPadVdd,VDD,power,,1975.00,2862.00,1975.00,2987.00
North,15,pad_iovdd_n2,sg13g2_IOPadIOVdd,IOVDD,power,,2098.00,2862.00,2098.00,2987.00
North,16,pad_iovss_n2,sg13g2_IOPadIOVss,IOVSS,ground,,2220.00,2862.00,2220.00,2987.00
North,17,pad_vss_n1,sg13g2_IOPadVss,VSS,ground,,2343.00,2862.00,2343.00,2987.00
North,18,pad_iovdd_n3,sg13g2_IOPadIOVdd,IOVDD,power,,2466.00,2862.00,2466.00,2987.00
North,19,pad_iovss_n3,sg13g2_IOPadIOVss,IOVSS,ground,,2588.00,2862.00,2588.00,2987.00
North,20,pad_iovss_n4,sg13g2_IOPadIOVss,IOVSS,ground,,2711.00,2862.00,2711.00,2987.00
East,1,pad_iovdd_e0,sg13g2_IOPadIOVdd,IOVDD,power,,2862.00,381.00,2987.00,381.00
East,2,pad_out_data_0,sg13g2_IOPadOut30mA,out_data[0],out,sys_clk,2862.00,504.00,2987.00,504.00
East,3,pad_out_data_1,sg13g2_IOPadOut30mA,out_data[1],out,sys_clk,2862.00,627.00,2987.00,627.00
East,4,pad_vss_e0,sg13g2_IOPadVss,VSS,ground,,2862.00,749.00,2987.00,749.00
East,5,pad_out_data_2,sg13g2_IOPadOut30mA,out_data[2],out,sys_clk,2862.00,872.00,2987.00,872.00
East,6,pad_out_data_3,sg13g2_IOPadOut30mA,out_data[3],out,sys_clk,2862.00,994.00,2987.00,994.00
East,7,pad_iovss_e0,sg13g2_IOPadIOVss,IOVSS,ground,,2862.00,1117.00,2987.00,1117.00
East,8,pad_out_data_4,sg13g2_IOPadOut30mA,out_data[4],out,sys_clk,2862.00,1240.00,2987.00,1240.00
East,9,pad_out_data_5,sg13g2_IOPadOut30mA,out_data[5],out,sys_clk,2862.00,1362.00,2987.00,1362.00
East,10,pad_vdd_e0,sg13g2_IOPadVdd,VDD,power,,2862.00,1485.00,2987.00,1485.00
East,11,pad_out_data_6,sg13g2_IOPadOut30mA,out_data[6],out,sys_clk,2862.00,1607.00,2987.00,1607.00
East,12,pad_out_data_7,sg13g2_IOPadOut30mA,out_data[7],out,sys_clk,2862.00,1730.00,2987.00,1730.00
East,13,pad_iovdd_e1,sg13g2_IOPadIOVdd,IOVDD,power,,2862.00,1853.00,2987.00,1853.00
East,14,pad_out_valid,sg13g2_IOPadOut30mA,out_valid,out,sys_clk,2862.00,1975.00,2987.00,1975.00
East,15,pad_ring_out,sg13g2_IOPadOut30mA,ring_out,out,sys_clk,2862.00,2098.00,2987.00,2098.00
East,16,pad_vdd_e1,sg13g2_IOPadVdd,VDD,power,,2862.00,2220.00,2987.00,2220.00
East,17,pad_ring_in,sg13g2_IOPadIn,ring_in,in,sys_clk,2862.00,2343.00,2987.00,2343.00
East,18,pad_ring_en,sg13g2_IOPadIn,ring_en,in,sys_clk,2862.00,2466.00,2987.00,2466.00
East,19,pad_iovss_e1,sg13g2_IOPadIOVss,IOVSS,ground,,2862.00,2588.00,2987.00,2588.00
East,20,pad_iovdd_e2,sg13g2_IOPadIOVdd,IOVDD,power,,2862.00,2711.00,2987.00,2711.00
South,1,pad_vid_clk,sg13g2_IOPadIn,vid_clk,in,clock vid_clk,381.00,230.00,381.00,105.00
South,2,pad_vss_s0,sg13g2_IOPadVss,VSS,ground,,504.00,230.00,504.00,105.00
South,3,pad_rst_n,sg13g2_IOPadIn,rst_n,in,asynchronous,627.00,230.00,627.00,105.00
South,4,pad_test_mode,sg13g2_IOPadIn,test_mode,in,static,749.00,230.00,749.00,105.00
South,5,pad_scan_en,sg13g2_IOPadIn,scan_en,in,static,872.00,230.00,872.00,105.00
South,6,pad_scan_in_0,sg13g2_IOPadIn,scan_in[0],in,core_clk (shift),994.00,230.00,994.00,105.00
South,7,pad_scan_in_1,sg13g2_IOPadIn,scan_in[1],in,core_clk (shift),1117.00,230.00,1117.00,105.00
South,8,pad_scan_in_2,sg13g2_IOPadIn,scan_in[2],in,core_clk (shift),1240.00,230.00,1240.00,105.00
South,9,pad_iovss_s0,sg13g2_IOPadIOVss,IOVSS,ground,,1362.00,230.00,1362.00,105.00
South,10,pad_core_clk,sg13g2_IOPadIn,core_clk,in,clock core_clk,1485.00,230.00,1485.00,105.00
South,11,pad_vdd_s0,sg13g2_IOPadVdd,VDD,power,,1607.00,230.00,1607.00,105.00
South,12,pad_scan_in_3,sg13g2_IOPadIn,scan_in[3],in,vid_clk (shift),1730.00,230.00,1730.00,105.00
South,13,pad_scan_in_4,sg13g2_IOPadIn,scan_in[4],in,sys_clk (shift),1853.00,230.00,1853.00,105.00
South,14,pad_scan_out_0,sg13g2_IOPadOut30mA,scan_out[0],out,core_clk (shift),1975.00,230.00,1975.00,105.00
South,15,pad_scan_out_1,sg13g2_IOPadOut30mA,scan_out[1],out,core_clk (shift),2098.00,230.00,2098.00,105.00
South,16,pad_scan_out_2,sg13g2_IOPadOut30mA,scan_out[2],out,core_clk (shift),2220.00,230.00,2220.00,105.00
South,17,pad_vss_s1,sg13g2_IOPadVss,VSS,ground,,2343.00,230.00,2343.00,105.00
South,18,pad_scan_out_3,sg13g2_IOPadOut30mA,scan_out[3],out,vid_clk (shift),2466.00,230.00,2466.00,105.00
South,19,pad_scan_out_4,sg13g2_IOPadOut30mA,scan_out[4],out,sys_clk (shift),2588.00,230.00,2588.00,105.00
South,20,pad_sys_clk,sg13g2_IOPadIn,sys_clk,in,clock sys_clk,2711.00,230.00,2711.00,105.00
