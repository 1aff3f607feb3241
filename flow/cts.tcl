# Clock tree

source flow/load.tcl
load_design $build/3_place.odb
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# Buffer each clock pad's core-side output at the core edge next to the pad.
# The pad's driver is weak, and without this it drives the long wire to the
# tree's root with over 1 ns of slew at the slow corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pad_buffer [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
foreach clock {core_clk vid_clk sys_clk} {
    set pin [[$block findInst pad_$clock] findITerm p2c]
    set net [$pin getNet]
    set tree [odb::dbNet_create $block ${clock}_pad]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $tree
        }
    }
    set buffer [odb::dbInst_create $block $pad_buffer ${clock}_pad_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tree
    set box [$pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$pad_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$pad_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# Build a tree from each clock pad. The Liberty fanout limit of 8 holds on
# clock nets too, so clusters take at most 8 sinks.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

# Route the core clock trunk at twice the minimum width and spacing
source flow/clock_trunk.tcl
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set trunk [core_clock_trunk]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "core clock trunk: [llength $trunk] nets at twice the minimum width"

# Drive each SRAM clock pin from the strongest buffer, since the pin
# allows only 0.5952 ns of slew at the slow corner and 0.38 ns in the
# fast corner's -55 C view
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && ![regexp {_CLK$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set cell [[$driver getInst] getMaster]
            if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_} [$cell getName]]} {
                [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
            }
        }
    }
}

# Time with propagated clocks and repair, setup again after hold
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_pin_swap

# Legalize
global_connect
detailed_placement
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
tee -file $reports/4_cts_clocks.txt {report_clock_skew -digits 3}
tee -append -file $reports/4_cts_clocks.txt {report_clock_min_period}
foreach clock {core_clk vid_clk sys_clk} {
    tee -append -file $reports/4_cts_clocks.txt [list report_clock_latency -clock $clock -digits 3]
}
tee -file $reports/4_cts_timing.txt {report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -append -file $reports/4_cts_timing.txt {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3}
tee -file $reports/4_cts_summary.txt {report_wns -digits 3}
tee -append -file $reports/4_cts_summary.txt {report_tns -digits 3}
tee -append -file $reports/4_cts_summary.txt {report_worst_slack -min -digits 3}
tee -append -file $reports/4_cts_summary.txt {report_design_area}

write_db $build/4_cts.odb
