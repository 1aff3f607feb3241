# Timing ECO on the routed database

source flow/load.tcl
load_design $build/5_3_droute.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Read the extracted parasitics of each corner. They come from a session of
# their own, because extraction drops the router's patches.
read_spef -corner slow $build/5_3_droute_slow.spef
read_spef -corner fast $build/5_3_droute_fast.spef
tee -file $reports/5_4_eco_before.txt {report_wns -digits 3}
tee -append -file $reports/5_4_eco_before.txt {report_tns -digits 3}
tee -append -file $reports/5_4_eco_before.txt {report_worst_slack -min -digits 3}
tee -append -file $reports/5_4_eco_before.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

remove_fillers

# Repair on the routed wires
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_connect
check_placement -verbose

# Keep the repaired placement. The next stage routes it again from the
# start, because incremental global routing of the repairs ran for over an
# hour on this design.
write_db $build/5_4_eco.odb
