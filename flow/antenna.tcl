# Global routing of the repaired placement, antennas and fill

source flow/load.tcl
load_design $build/5_1_groute.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Route globally, with a little more room on Metal4 and Metal5 than before
# repair
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(FINAL_ADJUST_UPPER)
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/5_2_congestion.rpt -verbose

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin 20

# Fill the rows before detailed routing, without decap cells
detailed_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/5_2_antenna.odb

# Report timing on global-route parasitics
estimate_parasitics -global_routing
tee -file $reports/5_2_groute_timing.txt {report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -append -file $reports/5_2_groute_timing.txt {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3}
tee -file $reports/5_2_groute_summary.txt {report_wns -digits 3}
tee -append -file $reports/5_2_groute_summary.txt {report_tns -digits 3}
tee -append -file $reports/5_2_groute_summary.txt {report_worst_slack -min -digits 3}
tee -append -file $reports/5_2_groute_summary.txt {report_design_area}
