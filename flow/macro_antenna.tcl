# The cumulative antenna ratio of each gate behind an SRAM input pin.
#
# The SRAM LEFs give every input pin an antenna model: its gate area
# (ANTENNAGATEAREA) and the cumulative ratio that the macro's own metal
# already gives that gate up to the pin's layer (ANTENNAMAXAREACAR, 21.09
# on Metal2 for A_CLK). OpenROAD's check_antennas counts only the routed
# wires and leaves that ratio out, and repair_antennas applies its
# -ratio_margin to partial ratios only, not to cumulative ones. The kit's
# rule on Metal2 and above is cumulative (200), so the flow's repair sees a
# net into a macro pin only once its routed wires alone pass 200. On run
# s5's final database check_antennas reads the A_CLK net of
# u_core.u_coef_buf.cb1.u_sram at 192.89 on Metal2, and 192.89 + 21.09 is
# the 214 that a stricter copy of the kit's deck reads in its GDS
# (runs/route.rst).
#
# macro_antenna_misses returns one entry {net pin layer total limit} for
# each SRAM input pin whose routed cumulative ratio plus the pin's own comes
# over (1 - margin) times the limit on some layer.

# Each SRAM pin's own cumulative ratio, from the LEFs in CELL_LEFS, as a
# dict master -> pin -> ratio (the largest over its layers)
proc macro_pin_car {} {
    set table [dict create]
    set files 0
    foreach lef $::env(CELL_LEFS) {
        if {![string match *RM_IHPSG13_* [file tail $lef]]} {
            continue
        }
        incr files
        set source [open $lef]
        set master ""
        set pin ""
        foreach line [split [read $source] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line match name]} {
                set master $name
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line match name]} {
                set pin $name
            } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER} $line match value]} {
                if {$master eq "" || $pin eq ""} {
                    close $source
                    error "$lef: ANTENNAMAXAREACAR outside a pin"
                }
                set old [expr {[dict exists $table $master $pin] ? [dict get $table $master $pin] : 0.0}]
                dict set table $master $pin [expr {max($old, $value)}]
            }
        }
        close $source
    }
    if {$files == 0 || [dict size $table] == 0} {
        error "macro_pin_car: no SRAM LEF with antenna ratios in CELL_LEFS"
    }
    return $table
}

# The nets on SRAM input pins, as a dict net name -> list of inst/pin
proc macro_input_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            dict lappend nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $nets
}

proc macro_antenna_misses {block margin report} {
    set table [macro_pin_car]
    set nets [macro_input_nets $block]
    set misses {}
    set judged 0
    set target [open $report w]
    puts $target "SRAM input pins: routed cumulative ratio (check_antennas) plus the pin's own\
        (LEF ANTENNAMAXAREACAR), against the limit less [expr {$margin * 100}]%"
    dict for {name pins} $nets {
        set file [file rootname $report].net.rpt
        file delete $file
        check_antennas -net $name -verbose -report_file $file
        if {![file exists $file]} {
            close $target
            error "check_antennas wrote no report for $name"
        }
        set source [open $file]
        set lines [split [read $source] "\n"]
        close $source
        set pin ""
        set layer ""
        set car ""
        foreach line $lines {
            if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line match pin master]} {
                set layer ""
            } elseif {[regexp {^\s*Layer:\s+(\S+)} $line match layer]} {
                set car ""
            } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line match value]} {
                set car $value
            } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line match limit]} {
                if {$car eq "" || $pin eq "" || $layer eq ""} {
                    error "$file: a cumulative limit without its ratio, pin or layer"
                }
                set pin_name [lindex [split $pin /] end]
                if {[lsearch -exact $pins $pin] >= 0 && $limit > 0} {
                    if {![dict exists $table $master $pin_name]} {
                        error "no antenna ratio in the LEF for $master $pin_name"
                    }
                    set total [expr {$car + [dict get $table $master $pin_name]}]
                    incr judged
                    if {$total > (1.0 - $margin) * $limit} {
                        lappend misses [list $name $pin $layer $total $limit]
                        puts $target [format "%-40s %-50s %-7s %7.2f routed %7.2f limit %7.2f" \
                            $name $pin $layer $total $car $limit]
                    }
                }
                set car ""
            }
        }
    }
    puts $target "judged [dict size $nets] nets, $judged pin layers, [llength $misses] over"
    close $target
    if {$judged == 0} {
        error "macro_antenna_misses: no SRAM pin judged"
    }
    return $misses
}
