# Electrical ECO on kept wires

source flow/load.tcl
source flow/clock_trunk.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set tag "eco[string map {_eco {}} $output]"
load_design $build/$input.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Time the extracted wires of both corners
read_spef -corner slow $build/${input}_slow.spef
read_spef -corner fast $build/${input}_fast.spef

proc report_timing_state {file} {
    tee -file $file {report_wns -digits 3}
    tee -append -file $file {report_tns -digits 3}
    tee -append -file $file {report_worst_slack -min -digits 3}
    tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
report_timing_state $reports/${output}_before.txt

# Record each cell, the pins of each net and the size of its wire's encoding
set block [ord::get_db_block]
proc cell_key {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc wire_key {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [cell_key $inst]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
    set wire_before([$net getName]) [wire_key $net]
}

# Start incremental global routing before the netlist changes. The trunk's
# rule is taken off while it routes, as in flow/eco_route.tcl (GRT-0183).
remove_fillers
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(FINAL_ADJUST_UPPER)
global_route -start_incremental

# List the misses on slow-corner wires heavier than extracted by the margin.
# The SRAM outputs' 64 fF limit is the datasheet's and is not in their
# Liberty, and their inputs' slew limit is 0.595 ns at the slow corner.
set margin $::env(ECO_SPOT_MARGIN)
set sram_outputs [get_pins -quiet -filter "direction == output" *.u_sram/*]
set sram_inputs [get_pins -quiet -filter "direction == input" *.u_sram/*]
if {[llength $sram_outputs] == 0 || [llength $sram_inputs] == 0} {
    error "no SRAM pins found"
}
set source [open $build/${input}_slow.spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1.12 PF$} $text "*C_UNIT [expr {1.12 * (1.0 + $margin)}] PF" text]} {
    error "$build/${input}_slow.spef has no line *C_UNIT 1.12 PF to scale"
}
set target [open $build/${output}_heavy.spef w]
puts -nonewline $target $text
close $target
unset text
read_spef -corner slow $build/${output}_heavy.spef
set_max_capacitance 0.064 $sram_outputs
tee -file $reports/${output}_electrical.txt {report_check_types -max_slew -max_capacitance -violators}
set source [open $reports/${output}_electrical.txt]
set listing [read $source]
close $source
foreach pin $sram_inputs {
    if {[get_property $pin slew_max] > 0.595} {
        append listing "\n[get_full_name $pin] 0 0 0 (VIOLATED)"
    }
}

# Go back to the extracted wires
set_max_capacitance 100 $sram_outputs
read_spef -corner slow $build/${input}_slow.spef
file delete $build/${output}_heavy.spef

# Brackets in an instance's name are escaped, while a bus pin's index stays
# a subscript
proc find_pin {name} {
    set cut [string last / $name]
    set inst [string range $name 0 [expr {$cut - 1}]]
    set port [string range $name [expr {$cut + 1}] end]
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$port"]
    if {[llength $pin] != 1} {
        error "electrical miss on $name, which is no single pin"
    }
    return $pin
}

# Sort the misses into drivers and loads
set drivers {}
set loads {}
foreach line [split $listing "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line match name]} {
        continue
    }
    set pin [find_pin $name]
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]]} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
        error "electrical miss on clock pin $name"
    }
    if {[get_property $pin direction] eq "output"} {
        if {$name ni $drivers} {
            lappend drivers $name
        }
    } elseif {$name ni $loads} {
        lappend loads $name
    }
}

# Size up each weak buffer four times, and put a buffer beside any other
# driver, so that the long wire hangs on a strong output. A buffer beside
# an SRAM output leaves the macro a short stub.
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16}
set spot 0
foreach name $drivers {
    set pin [find_pin $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
        replace_cell [get_cells -of_objects $pin] [dict get $larger $master]
        puts "resized [$inst getName] from $master to [dict get $larger $master]"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    incr spot
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${tag}_spotbuf_$spot -net_name ${tag}_spotnet_$spot
    puts "buffer after $name"
}

# Put a buffer beside each load with a slow edge
foreach name $loads {
    set pin [find_pin $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    incr spot
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${tag}_spotbuf_$spot -net_name ${tag}_spotnet_$spot
    puts "buffer before $name"
}
puts "electrical misses: [llength $drivers] drivers, [llength $loads] loads, $spot buffers added"
report_timing_state $reports/${output}_repaired.txt

# Legalize only the cells that are new or resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && $cell_before($name) eq [cell_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    set redo [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists cell_before([$inst getName])] || $cell_before([$inst getName]) ne [cell_key $inst]} {
            set redo 1
        }
    }
    if {$redo} {
        lappend changed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "nets to route again: [llength $changed]"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt -verbose

# Give the trunk its rule back, and route its wires afresh. Routed in
# detail over kept wires, 98 of the 193 trunk nets came out cut in a trial
# of this pass on run x's routes, as 71 of 171 had in run m.
set trunk [core_clock_trunk]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    odb::dbWire_destroy [$net getWire]
}
puts "trunk wires taken off: [llength $trunk]"

# Route the changes in detail over the kept wires
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

# The gate pins that an antenna report finds over the rule, as inst/pin
proc antenna_gate_pins {report} {
    set pins {}
    set pin ""
    set source [open $report]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^Net: } $line]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line match name]} {
            set pin [string map {\\ {}} $name]
        } elseif {[string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $source
    return $pins
}

# Repair antennas on the new wires, and route afresh any net still over
# the rule after the first round. From the third round on, each gate pin
# still over the rule gets an sg13g2_buf_8 beside it instead of another
# diode, so that the long wire ends on the buffer's input, whose gate area
# (0.73 um2) is four times that of a small gate's: on a trial of the
# fourth pass on run x's third with the SRAM clock split, the router
# joined each new diode of u_core.u_band_store.stage[78] above the 250 um
# of Metal2 that reach _39913_/B_N (gate area 0.18 um2), which stayed at a
# ratio of 271 against 200 through four rounds of the fourth pass and two
# of this one.
set antenna_nets -1
set antenna_buffers 0
for {set round 1} {$round <= 4 && $antenna_nets != 0} {incr round} {
    array unset cell_before
    foreach inst [$block getInsts] {
        set cell_before([$inst getName]) [cell_key $inst]
    }
    if {$round >= 3} {
        global_route -start_incremental
        foreach name [antenna_gate_pins $reports/${output}_antenna.rpt] {
            set pin [find_pin $name]
            set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
            if {[$master isBlock] || [get_property $pin direction] ne "input"} {
                error "antenna miss on $name, which is no gate pin of a standard cell"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            incr antenna_buffers
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${tag}_antbuf_$antenna_buffers -net_name ${tag}_antnet_$antenna_buffers
            puts "antenna round $round: buffer before $name"
        }
    } else {
        repair_antennas -iterations 5 -ratio_margin [expr {$round == 1 ? 20 : 50}]
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cell_before($name)] && $cell_before($name) eq [cell_key $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$round > 1} {
        set source [open $reports/${output}_antenna.rpt]
        foreach line [split [read $source] "\n"] {
            if {[regexp {^Net: (\S+)} $line match name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    error "antenna report names $name, which is no net"
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "antenna round $round: $name routed afresh"
                }
            }
        }
        close $source
    }
    if {$round >= 3} {
        global_route -end_incremental -congestion_report_file $reports/${output}_antenna_congestion.rpt
    }
    detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/${output}_antenna.rpt]
    puts "antenna round $round: $antenna_nets nets over the rule"
}

# List the kept nets whose wire the router changed
set moved 0
set report [open $reports/${output}_moved.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || $name in $changed || ![info exists wire_before($name)]} {
        continue
    }
    if {[wire_key $net] ne $wire_before($name)} {
        incr moved
        puts $report $name
    }
}
close $report
puts "kept nets with a changed wire: $moved"

# Fill the rows, without decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/$output.odb
