# Global routing and repair

source flow/load.tcl
load_design $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Protect macro gates with diodes. A diode is placed beside every connected
# macro input and every gate on a macro output net, and legalized with the
# rest. This step was written on the belief that the SRAM LEFs have no
# antenna values. They have: each input pin a gate area and the cumulative
# ratio of the macro's own metal, each output a diffusion area. What
# check_antennas leaves out is an input pin's own cumulative ratio
# (flow/macro_antenna.tcl), which the last ECO pass judges. The diodes stay,
# since the runs of record were made with them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diode_count 0

proc add_diode {net x y} {
    global block diode_master diode_count
    set inst [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
    incr diode_count
    [$inst findITerm $::env(DIODE_PIN)] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(($::env(MACRO_HALO_UM) + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$iterm isInputSignal]} {
            if {[$pin yMin] > $middle} {
                add_diode $net $x [expr {[$box yMax] + $halo}]
            } else {
                add_diode $net $x [expr {[$box yMin] - $halo - 4 * $dbu}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set location [[$load getInst] getLocation]
                    add_diode $net [lindex $location 0] [lindex $location 1]
                }
            }
        }
    }
}
puts "macro diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# Take the trunk's rule off for global routing. With it, incremental routing
# during repair stops on the clock nets (GRT-0183, heap underflow). The
# detailed routing stage puts the rule back.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route globally, keeping Metal2 and Metal3 loose for the detailed router.
# A probe run sets GRT_ALLOW_CONGESTION to finish and map the overflow.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
set congestion_args [list -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/5_1_congestion.rpt]
if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend congestion_args -allow_congestion
}
global_route {*}$congestion_args -verbose
if {$::env(GRT_ALLOW_CONGESTION)} {
    write_db $build/5_1_probe.odb
    exit
}

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
tee -file $reports/5_1_groute_before.txt {report_wns -digits 3}
tee -append -file $reports/5_1_groute_before.txt {report_tns -digits 3}
tee -append -file $reports/5_1_groute_before.txt {report_worst_slack -min -digits 3}
tee -append -file $reports/5_1_groute_before.txt {report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3}
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Keep the repaired placement. The next stage routes it again in a session
# of its own, because a second global route in one session counts the first
# route's usage too (GRT-0116).
write_db $build/5_1_groute.odb
