# Timing ECO on the routed database

source flow/load.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
# Prefix of the cells and nets that a pass adds, such as eco5_7 for 5_7_eco:
# a netlist name must start with a letter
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

# Record each cell and the pins of each net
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
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [cell_key $inst]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

remove_fillers

# Take the trunk's rule off while routing globally, since the incremental
# router stops on a clock net with the rule (GRT-0183)
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Let the clock nets that are routed again use Metal2 and Metal3 as well,
# because the channels between the band store's macros have too few Metal4
# and Metal5 tracks for them
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(FINAL_ADJUST_UPPER)
global_route -start_incremental

# Find the clock nets and their drivers
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}
proc pin_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

# The first pass, which sets ECO_CLOCK_DETOURS, routes again the clock nets
# that flow/clock_detours.py found; reconnecting one pin marks each for the
# global router. Their wires are then missing while the repairs time the
# design, so the clocks behind them read early: on run p, the hold repair of
# that pass met 0.05 ns against estimated wires that came back with the same
# detours, and sign-off read -0.096 ns on registers behind
# clknet_1_1_0_core_clk_pad. A later pass keeps the clock wires.
set detours 0
if {[info exists ::env(ECO_CLOCK_DETOURS)]} {
    set source [open $build/${input}_detours.txt]
    foreach name [split [string trim [read $source]] "\n"] {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr detours
    }
    close $source
}
puts "clock nets routed again: $detours"

# Split the clock buffers that drive more than eight loads, the Liberty's
# fanout limit, into two halves along their longer side
set splits 0
foreach net [clock_nets] {
    set driver [clock_driver $net]
    if {$driver eq ""} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[pin_location $iterm]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {([llength $loads] + 1) / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        incr splits
        # A later pass names its buffers after its own stage
        set prefix [expr {[$block findInst eco_clkbuf_$splits] eq "NULL" ? "eco" : $tag}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
            -buffer_name ${prefix}_clkbuf_$splits -net_name ${prefix}_clknet_$splits
    }
    puts "split [$net getName]: [llength $loads] loads"
}
puts "clock buffers added for fanout: $splits"

# A later pass, which sets ECO_CLOCK_PIN_SLEW, gives a buffer of its own to
# the registers whose clock pin sees a slew over that figure at the slow
# corner. The tree builder hung some registers on upper clock nets, and on
# run r one such net, clknet_7_97_0_core_clk_pad_regs, reached
# captured[355] through 3,188 um of wire with a 0.61 ns slew.
set clock_pin_buffers 0
if {[info exists ::env(ECO_CLOCK_PIN_SLEW)]} {
    set slow_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW)} {
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend slow_pins $net [get_full_name $pin]
        }
    }
    proc exact {name} {
        return [string map {[ \\[ ] \\]} $name]
    }
    dict for {net pins} $slow_pins {
        set pins [lmap name $pins {get_pins [exact $name]}]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        incr clock_pin_buffers
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [exact $net]] -load_pins $pins \
            -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
            -buffer_name ${tag}_clkpin_$clock_pin_buffers -net_name ${tag}_clkpinnet_$clock_pin_buffers
        puts "clock pin buffer on $net for $count registers"
    }
}
puts "clock pin buffers added: $clock_pin_buffers"

# A pass that sets ECO_SRAM_CLOCK_SPLIT gives the SRAM clock pins that hang
# on the core clock trunk a leaf net of their own, driven by a twin of their
# buffer (flow/sram_clock.tcl). The twins' nets have no wires while this
# pass times, so the next pass, on their extracted wires, repairs the hold
# misses that they bring: done in the last pass instead, on run z's fourth
# pass's routes, the twin's net above took 0.1 ns longer to reach another
# buffer, and hold at two SRAMs' inputs fell to -0.09 ns.
if {[info exists ::env(ECO_SRAM_CLOCK_SPLIT)]} {
    source flow/clock_trunk.tcl
    source flow/sram_clock.tcl
    split_sram_clocks $tag
}

# A later pass, which sets ECO_ELECTRICAL, buffers the slew and capacitance
# misses that the extracted wires show. repair_design judges each net by its
# own Steiner estimate, not by the routed wire: on run u's routes it found 64
# slew and 78 capacitance misses, inserted 8 buffers, reported none left, and
# run v then missed 30 slew and 40 capacitance limits at the slow corner on
# detoured wires and on SRAM data pins. Here each pin over its limit at a
# loaded corner, or within the margin of it, gets a buffer:
# - an SRAM input, one beside the pin, which then sees a short stub;
# - any other load, one at the middle of the net's loads over the limit;
# - a driver, one beside it, which takes the wire off the driver.
# The pads' own pins are the board's load, and are left to [[timing.macro_pin]].
if {[info exists ::env(ECO_ELECTRICAL)]} {
    # Tighten the limits by the margin while the misses are listed, so that
    # the pins just under a limit are buffered too. A limit on the design
    # binds where it is tighter than the Liberty's own: every cell input has
    # 2.5074 ns at the slow corner, while output capacitance limits run from
    # 0.3 to 2.4 pF, so a limit on the design would take in the clock tree's
    # buffers (tried on run u's routes), and only the SRAM outputs get one.
    set margin $::env(ECO_ELECTRICAL)
    set sram_outputs [get_pins -quiet -filter "direction == output" *.u_sram/*]
    set sram_inputs [get_pins -quiet -filter "direction == input" *.u_sram/*]
    if {[llength $sram_outputs] == 0 || [llength $sram_inputs] == 0} {
        error "no SRAM pins found for the electrical repair"
    }
    set_max_transition [expr {2.5074 * (1.0 - $margin)}] [current_design]
    set_max_capacitance [expr {0.064 * (1.0 - $margin)}] $sram_outputs
    # A pass that also sets ECO_WIRE_MARGIN lists the misses on slow-corner
    # wires that much heavier than extracted. Every pass routes every wire
    # again, and on run x eight pins that the third and fourth passes had
    # left under their limits ended over them, SRAM outputs by up to 22%.
    if {[info exists ::env(ECO_WIRE_MARGIN)]} {
        set source [open $build/${input}_slow.spef]
        set text [read $source]
        close $source
        set scale [expr {1.12 * (1.0 + $::env(ECO_WIRE_MARGIN))}]
        if {![regsub -line {^\*C_UNIT 1.12 PF$} $text "*C_UNIT $scale PF" text]} {
            error "$build/${input}_slow.spef has no line *C_UNIT 1.12 PF to scale"
        }
        set target [open $build/${output}_heavy.spef w]
        puts -nonewline $target $text
        close $target
        unset text
        read_spef -corner slow $build/${output}_heavy.spef
    }
    tee -file $reports/${output}_electrical.txt {report_check_types -max_slew -max_capacitance -violators}
    set source [open $reports/${output}_electrical.txt]
    set listing [read $source]
    close $source
    # The SRAM inputs' limit is their Liberty's, 0.595 ns at the slow corner,
    # which binds before the typical and fast ones on run v
    foreach pin $sram_inputs {
        if {[get_property $pin slew_max] > 0.595 * (1.0 - $margin)} {
            append listing "\n[get_full_name $pin] 0 0 0 (VIOLATED)"
        }
    }
    # Back to the Liberty's limits, which bind below these, and to the
    # extracted wires
    set_max_transition 100 [current_design]
    set_max_capacitance 100 $sram_outputs
    if {[info exists ::env(ECO_WIRE_MARGIN)]} {
        read_spef -corner slow $build/${input}_slow.spef
        file delete $build/${output}_heavy.spef
    }
    # A pin by its full name: brackets in the instance's name are escaped,
    # while a bus pin's index stays a subscript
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
    set clock_names [dict create]
    foreach net [clock_nets] {
        dict set clock_names [$net getName] 1
    }
    set driver_pins {}
    set driver_nets {}
    set load_pins [dict create]
    foreach line [split $listing "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line match name]} {
            continue
        }
        set pin [find_pin $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {[string match sg13g2_IOPad* $master]} {
            continue
        }
        # The clock tree is left to the clock passes above
        if {$db_net ne "NULL" && [dict exists $clock_names [$db_net getName]]} {
            puts "electrical miss on clock pin $name left"
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[get_property $pin direction] eq "output"} {
            if {$net ni $driver_nets} {
                lappend driver_nets $net
                lappend driver_pins $name
            }
        } else {
            dict lappend load_pins $net $name
        }
    }
    # A net whose driver is buffered needs no load buffer as well, unless the
    # load is an SRAM pin
    set electrical 0
    foreach name $driver_pins {
        set driver [find_pin $name]
        set net [get_nets -of_objects $driver]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
        incr electrical
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${tag}_elbuf_$electrical -net_name ${tag}_elnet_$electrical
        puts "electrical buffer after $name"
    }
    dict for {net names} $load_pins {
        set names [lsort -unique $names]
        set macro_pins {}
        set cell_pins {}
        foreach name $names {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [find_pin $name]]]
            if {[string match sg13g2_* [[$inst getMaster] getName]]} {
                lappend cell_pins $name
            } else {
                lappend macro_pins $name
            }
        }
        set groups [lmap name $macro_pins {list $name}]
        if {$net ni $driver_nets && [llength $cell_pins] > 0} {
            lappend groups $cell_pins
        }
        foreach group $groups {
            # The net may have been renamed by a buffer above: take it from the pins
            set pins [lmap name $group {find_pin $name}]
            set sum_x 0
            set sum_y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $pins]
            incr electrical
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
                -buffer_name ${tag}_elbuf_$electrical -net_name ${tag}_elnet_$electrical
            puts "electrical buffer before $group"
        }
    }
    puts "electrical buffers added: $electrical"
    # The setup repair below would take them out again, since it judges the
    # new nets by estimate
    if {$electrical > 0} {
        set_dont_touch [get_cells ${tag}_elbuf_*]
    }
}

# Repair slew, capacitance, setup and hold on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap

# A later pass, which sets ECO_BUFFER_SLEW, buffers the weak drivers that the
# setup repair left on failing paths. After the first pass on run p's routes,
# the worst paths ran through gates with no larger size in the library, such
# as sg13g2_o21ai_1 driving 0.19 pF with a 2.8 ns slew, and the resizer's
# rebuffering failed on them (RSZ-0075). A buffer at the driver's output
# takes the wire off the gate.
if {[info exists ::env(ECO_BUFFER_SLEW)]} {
    set slew_limit $::env(ECO_BUFFER_SLEW)

    # Collect the driver pins first, since the paths go stale once the
    # netlist changes
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] >= $slew_limit} {
                set name [get_full_name $pin]
                if {$name ni $candidates} {
                    lappend candidates $name
                }
            }
        }
    }
    set buffered {}
    foreach name $candidates {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]
            || [get_full_name $net] in $buffered} {
            continue
        }
        lappend buffered [get_full_name $net]
        set index [llength $buffered]
        lassign [$driver getLocation] x y
        puts [format "buffered %s after %s: slew %.2f ns" [get_full_name $net] $master [get_property $pin slew_max]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${tag}_drvbuf_$index -net_name ${tag}_drvnet_$index
    }
    puts "weak drivers buffered: [llength $buffered]"
    repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
}
# The hold repair cannot put a buffer before a load that is kept from
# change, and stops (RSZ-3009, on the fourth pass's first try with heavier
# wires, where a hold miss ended at an SRAM input behind one of the
# electrical buffers). It then runs again with those buffers released, and
# they are kept again for the capture mode's setup repair.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
    if {![info exists electrical] || $electrical == 0} {
        error $message
    }
    puts "hold repair stopped: $message; the electrical buffers are released and it runs again"
    unset_dont_touch [get_cells ${tag}_elbuf_*]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_touch [get_cells ${tag}_elbuf_*]
}

# Scan capture mode differs from the functional one only in test_mode,
# which takes rst_n past the reset synchronizers to every register's reset
# pin. Those recovery paths are timed only there (run m missed them by
# 0.57 ns), so repair them with test_mode high, then set it back.
set_case_analysis 1 [get_ports test_mode]
tee -file $reports/${output}_capture_before.txt {report_wns -digits 3}
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
tee -file $reports/${output}_capture_repaired.txt {report_wns -digits 3}
set_case_analysis 0 [get_ports test_mode]

report_timing_state $reports/${output}_repaired.txt
if {[info exists electrical] && $electrical > 0} {
    unset_dont_touch [get_cells ${tag}_elbuf_*]
}

# Legalize only the cells that are new or resized since the snapshot
proc legalize_changes {snapshot} {
    upvar $snapshot before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [cell_key $inst]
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
}
legalize_changes cell_before

# Take the wires off every net whose pins changed, moved or were resized
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    set redo [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![info exists cell_before([$inst getName])] || $cell_before([$inst getName]) ne [cell_key $inst]} {
                set redo 1
                break
            }
        }
    }
    if {$redo && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "nets to route again: $changed"

# Route the changes globally
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt -verbose

# Take the detailed wires off every net and route them all again in detail
# along the global routes. Routed in detail over the kept wires, 71 of the 171
# nets with the trunk rule came out cut (run m, 97 open nets); a fresh detailed
# route of the same guides leaves none (runs/route.rst).
set stripped 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "detailed wires taken off: $stripped"

# Give the trunk its rule back and route in detail
source flow/clock_trunk.tcl
foreach net [core_clock_trunk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

# Repair the antennas of the new wires. The wires that the router moves to
# reach the diodes can break the rule on other nets, as on three nets of a
# trial of this stage on run k's routes, so repeat for up to four rounds.
# On a third pass on run u's routes, one net, u_core.u_band_store.stage[78],
# stayed over the rule through three rounds with a diode added in each: the
# router joined each diode above the Metal2 wire that gathers the charge.
# From the second round on, the nets still over the rule lose their wires
# and are routed afresh with their diodes in place, with a wider margin.
# repair_antennas itself takes the wires off each net that it gives a
# diode (on runs w and x the loop below found none left to take off); the
# loop covers a net that it passes over.
set antenna_nets -1
for {set round 1} {$round <= 4 && $antenna_nets != 0} {incr round} {
    array unset cell_before
    foreach inst [$block getInsts] {
        set cell_before([$inst getName]) [cell_key $inst]
    }
    if {$round == 1} {
        repair_antennas -iterations 5 -ratio_margin 20
    } else {
        repair_antennas -iterations 5 -ratio_margin 50
    }
    legalize_changes cell_before
    if {$round > 1} {
        set source [open $reports/${output}_antenna.rpt]
        foreach line [split [read $source] "\n"] {
            if {[regexp {^Net: (\S+)} $line match name]} {
                # The database keeps the report's escapes in some names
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
    detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/${output}_antenna.rpt]
    puts "antenna round $round: $antenna_nets nets over the rule"
}

# Fill the rows, without decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/$output.odb
