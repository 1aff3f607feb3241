# Routing of the ECO placement

source flow/load.tcl
load_design $build/5_4_eco.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Take every signal wire and the trunk's rule off
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route globally as the stage before detailed routing did
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(FINAL_ADJUST_UPPER)
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/5_5_congestion.rpt -verbose

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement

# Give the trunk its rule back and route in detail
source flow/clock_trunk.tcl
foreach net [core_clock_trunk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_route -output_drc $reports/5_5_route_drc.rpt -verbose 1

# Repair the antennas that the detailed wires left, and route the diodes
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
detailed_route -output_drc $reports/5_5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_5_antenna.rpt

# Fill the rows, without decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/5_5_reroute.odb
