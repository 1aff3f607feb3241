# Clock insertion delay and core clock trunk width

set limit_ns 3.5
set failures {}

proc say {text} {
    puts $text
    flush stdout
}

proc fail {text} {
    say "insertion_delay FAIL: $text"
    exit 1
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what not found or empty: $path"
    }
}

# Pick the corner
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![info exists ::env(CORNER)] || ![dict exists $corner_names $::env(CORNER)]} {
    fail "CORNER must be one of [dict keys $corner_names]"
}
set corner $::env(CORNER)
set corner_name [dict get $corner_names $corner]
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/6_final_$corner.spef"}]
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) eq "1"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "flow/constraints"}]
say "corner $corner_name, database $database"

# Find the corner's Liberty
set variable "[string toupper $corner]_LIBS"
if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
}
set libraries $::env($variable)

# Read the corner's Liberty only
foreach library $libraries {
    need_file $library "Liberty"
    read_liberty $library
}

# Read the database and its parasitics
need_file $database "database"
read_db $database
if {$estimate} {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    say "note: estimated parasitics, for development only; this run cannot pass"
} else {
    need_file $spef "parasitics"
    if {[catch {tee -variable messages [list read_spef $spef]} error]} {
        fail "$spef: $error"
    }
    if {[regexp {\[(WARNING|ERROR) (ORD|STA|EST)-\d+\]} $messages]} {
        say $messages
        fail "$spef does not read cleanly"
    }
}

# Record each mode's case analysis, so that it can be undone before the
# next mode is read. OpenSTA has no command that clears the constraints.
rename set_case_analysis set_case_analysis_sdc
proc set_case_analysis {value objects} {
    lappend ::case_objects $objects
    set_case_analysis_sdc $value $objects
}

# Find the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [$inst getName]
    }
}
say "[llength $macros] macros"

# Measure one clock at each sink as the arrival of the sink's active edge
# less the edge's time, late for the largest and early for the smallest
proc latencies {clock sinks} {
    set edge_times [list ^ [lindex [$clock waveform] 0] v [lindex [$clock waveform] 1]]
    set name [get_name $clock]
    set result {}
    foreach {pin edge} $sinks {
        set low ""
        set high ""
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                foreach min_max {min max} {
                    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
                    if {$path eq "NULL" || $path eq ""} {
                        continue
                    }
                    set tag [split [$path tag]]
                    if {[llength $tag] < 5 || ![regexp {^[\^v](min|max)$} [lindex $tag 2]]} {
                        fail "unexpected path tag at [get_full_name $pin]: [$path tag]"
                    }
                    if {[lindex $tag 3] ne $name || [lindex $tag 4] ne $edge} {
                        continue
                    }
                    set latency [expr {([$path arrival] - [dict get $edge_times $edge]) * 1e9}]
                    if {$min_max eq "max" && ($high eq "" || $latency > $high)} {
                        set high $latency
                    }
                    if {$min_max eq "min" && ($low eq "" || $latency < $low)} {
                        set low $latency
                    }
                }
            }
        }
        if {$low eq "" || $high eq ""} {
            fail "$name has no arrival at [get_full_name $pin]"
        }
        lappend result [list [get_full_name $pin] $low $high]
    }
    return $result
}

# Report one group of sinks against the limit
proc judge {label group values} {
    global limit_ns failures
    if {[llength $values] == 0 && $group eq "SRAM"} {
        say [format "  %-28s %-10s none" $label $group]
        return
    }
    if {[llength $values] == 0} {
        say [format "  %-28s %-10s none  FAIL" $label $group]
        lappend failures "$label $group has no sinks"
        return
    }
    set low [lindex [lsort -real -index 1 $values] 0]
    set high [lindex [lsort -real -index 2 $values] end]
    set verdict [expr {[lindex $high 2] <= $limit_ns ? "PASS" : "FAIL"}]
    say [format "  %-28s %-10s %6d  min %6.3f  max %6.3f ns  %s  worst %s" \
        $label $group [llength $values] [lindex $low 1] [lindex $high 2] $verdict [lindex $high 0]]
    if {$verdict eq "FAIL"} {
        lappend failures "$label $group [format %.3f [lindex $high 2]] ns"
    }
}

# Measure each mode in turn
set clocks {core_clk vid_clk sys_clk}
say "insertion delay from each clock port to its sinks, limit $limit_ns ns"
foreach mode {func shift capture mbist} {
    set ::case_objects {}

    # Read the mode's constraints with propagated clocks, stopping on any
    # warning so that a name that matches nothing fails
    set sdc $constraints/$mode.sdc
    need_file $sdc "constraints"
    set ::clock_tree_built 1
    if {[catch {tee -variable messages [list read_sdc $sdc]} error]} {
        fail "$sdc: $error"
    }
    if {[regexp {\[WARNING (STA-\d+)\]} $messages match code]} {
        say $messages
        fail "$sdc: $code, every constraint must match"
    }
    set_propagated_clock [all_clocks]
    say "$mode: $sdc, periods [join [lmap clock [all_clocks] {format "%s %.4f ns" [get_name $clock] [expr {[$clock period] * 1e9}]}] {, }]"

    foreach name $clocks {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            fail "$sdc defines no clock $name"
        }

        # Collect the register clock pins by active edge
        # A two-port SRAM counts as a register of both of its clocks, so
        # each pin is kept only if this clock reaches it.
        set registers {}
        foreach {edge option} {^ -rise_clock v -fall_clock} {
            foreach pin [all_registers -clock_pins -edge_triggered $option $clock] {
                if {$name in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
                    lappend registers $pin $edge
                }
            }
        }

        # Collect every macro pin that the clock reaches
        # The BIST clock pins have no timing check in the SRAM Liberty, so
        # they are not registers, and take the rising edge like the others.
        set srams {}
        foreach macro $macros {
            foreach pin [get_pins -of_objects [get_cells [list $macro]]] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                if {$name in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
                    lappend srams $pin ^
                }
            }
        }

        judge "$corner $mode $name" registers [latencies $clock $registers]
        judge "$corner $mode $name" SRAM [latencies $clock $srams]
    }

    # Undo the mode's clocks and case analysis
    foreach objects $::case_objects {
        unset_case_analysis $objects
    }
    delete_clock [all_clocks]
}

# Walk the core clock trunk as the clock tree stage does
source flow/clock_trunk.tcl
set trunk [core_clock_trunk]
say "core clock trunk: [llength $trunk] nets, each wire at least twice its layer's minimum width"
set ruleless [lmap net $trunk {expr {[$net getNonDefaultRule] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $ruleless] > 0} {
    say "  note: [llength $ruleless] trunk nets have no non-default rule: [lrange $ruleless 0 9]"
}

# Join two wire points, or a point and a pin, into one part
proc join_parts {a b} {
    global part
    foreach key [list $a $b] {
        if {![info exists part($key)]} {
            set part($key) $key
        }
    }
    set a [find_part $a]
    set b [find_part $b]
    if {$a ne $b} {
        set part($a) $b
    }
}

proc find_part {key} {
    global part
    while {$part($key) ne $key} {
        set part($key) $part($part($key))
        set key $part($key)
    }
    return $key
}

# Check every routed wire of the trunk
# The width of a patch is not judged, so the pins of each net must also be
# joined by the judged segments, the vias and the pins' own shapes alone.
set unit [$block getDbUnitsPerMicron]
set split {}
set unrouted {}
set narrow 0
set segments 0
set patches 0
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    array unset part
    set edges {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set rule ""
    set previous ""
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set rule ""
            set previous ""
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
            set rule [[$decoder getRule] getNonDefaultRule]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            set far [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
            if {$previous eq ""} {
                fail "[$net getName]: a via with no point before it"
            }
            join_parts "$previous [$layer getName]" "$previous [$far getName]"
            set layer $far

            # Take the width on the via's far layer from the path's rule,
            # which the wire records only once, at the start of the path
            set width [$layer getWidth]
            if {$rule ne ""} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set width [$layer_rule getWidth]
                }
            }
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            join_parts "$point [$layer getName]" "$point [$layer getName]"
            if {$previous ne "" && $point ne $previous} {
                join_parts "$previous [$layer getName]" "$point [$layer getName]"
                lappend edges [list [$layer getName] {*}$previous {*}$point]
                incr segments
                if {$width < 2 * [$layer getMinWidth]} {
                    incr narrow
                    if {$narrow <= 20} {
                        say [format "  narrow: %s on %s, %.3f um against %.3f um, at (%.3f, %.3f)" [$net getName] \
                            [$layer getName] [expr {double($width) / $unit}] \
                            [expr {2.0 * [$layer getMinWidth] / $unit}] \
                            [expr {double([lindex $point 0]) / $unit}] [expr {double([lindex $point 1]) / $unit}]]
                    }
                }
            }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            incr patches
        }
    }

    # Join the points that lie on a segment of their layer
    foreach key [array names part] {
        lassign $key x y name
        foreach edge $edges {
            lassign $edge edge_layer x1 y1 x2 y2
            if {$edge_layer eq $name && $x >= min($x1, $x2) && $x <= max($x1, $x2)
                    && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                join_parts $key "$x1 $y1 $edge_layer"
            }
        }
    }

    # Join each pin to the points and segments on its shapes
    set pins {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getName]
        lappend pins $pin
        join_parts $pin $pin
        foreach shape [$iterm getGeometries] {
            lassign $shape pin_layer box
            set name [$pin_layer getName]
            foreach key [array names part] {
                lassign $key x y point_layer
                if {$point_layer eq $name && $x >= [$box xMin] && $x <= [$box xMax]
                        && $y >= [$box yMin] && $y <= [$box yMax]} {
                    join_parts $pin $key
                }
            }
            foreach edge $edges {
                lassign $edge edge_layer x1 y1 x2 y2
                if {$edge_layer eq $name && max($x1, $x2) >= [$box xMin] && min($x1, $x2) <= [$box xMax]
                        && max($y1, $y2) >= [$box yMin] && min($y1, $y2) <= [$box yMax]} {
                    join_parts $pin "$x1 $y1 $edge_layer"
                }
            }
        }
    }
    if {[llength $pins] < 2 || [$net getBTermCount] > 0} {
        fail "[$net getName]: [llength $pins] cell pins and [$net getBTermCount] ports, not a trunk net"
    }
    set parts [lsort -unique [lmap pin $pins {find_part $pin}]]
    if {[llength $parts] > 1} {
        lappend split [$net getName]
        if {[llength $split] <= 20} {
            say "  split: [$net getName], [llength $pins] pins in [llength $parts] parts without the patches"
        }
    }
}
say "  $segments wire segments, $narrow under twice the minimum width, $patches patches not judged"
say "  [llength $trunk] nets, [llength $split] whose pins the segments and vias do not join"
if {[llength $unrouted] > 0} {
    say "  [llength $unrouted] trunk nets have no routed wire, first [lindex $unrouted 0]"
    lappend failures "[llength $unrouted] core clock trunk nets not routed"
}
if {$narrow > 0} {
    lappend failures "$narrow core clock trunk segments under twice the minimum width"
}
if {[llength $split] > 0} {
    lappend failures "[llength $split] core clock trunk nets whose pins the segments and vias do not join"
}
if {[llength $trunk] == 0} {
    lappend failures "no core clock trunk found from pad_core_clk"
}

# Give the verdict
if {$estimate} {
    lappend failures "estimated parasitics"
}
if {[llength $failures] > 0} {
    fail "$corner_name: [join $failures {; }]"
}
say "insertion_delay PASS $corner_name"
