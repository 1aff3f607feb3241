# Detailed routing

source flow/load.tcl
load_design $build/5_2_antenna.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Give the trunk back its rule where global routing took it off to relieve
# congestion, since the trunk must stay twice the minimum width
source flow/clock_trunk.tcl
set restored 0
foreach net [core_clock_trunk] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr restored
    }
}
puts "core clock trunk: rule restored on $restored nets"

# Route in detail on the layers that load_design set
detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1

# Report the antennas that the detailed wires left; the route after the
# first timing ECO (flow/reroute.tcl) repairs them
check_antennas -report_file $reports/5_3_antenna.rpt
tee -file $reports/5_3_route_summary.txt {report_wire_length -net * -summary}

write_db $build/5_3_droute.odb
