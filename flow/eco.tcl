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

# Note every cell's place and master
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Take the wires off every net with a new, moved or resized cell, so that
# the router draws them again
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr touched
            break
        }
    }
}
puts "eco: wires taken off $touched nets"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_LAYER) \
    -top_routing_layer $::env(MAX_LAYER) -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_4_antenna.rpt

write_db $build/5_route.odb
