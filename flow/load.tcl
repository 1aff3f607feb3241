# Common design setup

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

# Read the slow and fast corners, so that repairs see setup and hold at once
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

proc load_design {database} {
    read_db $database
    source $::env(RC_FILE)
    set_dont_use $::env(DONT_USE)

    # Route clocks on Metal4 and Metal5, which have a quarter of the lower
    # layers' resistance, and estimate clock wires on Metal4 to match
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
    set_wire_rc -clock -layer $::env(CLOCK_MIN_LAYER)
}

# Read constraints and stop on any warning, so that a name that matches
# nothing fails the run
proc read_constraints {sdc} {
    if {![file exists $sdc]} {
        error "constraints $sdc not found"
    }
    tee -variable messages [list read_sdc $sdc]
    puts $messages
    if {[regexp {\[WARNING (STA-\d+)\]} $messages match code]} {
        error "$sdc: $code, every constraint must match"
    }
    set_timing_derate -early [expr {1.0 - $::env(DERATE)}]
    set_timing_derate -late [expr {1.0 + $::env(DERATE)}]
}

# Write the extracted parasitics of the typical corner, and copies whose
# wire capacitance is scaled by 1.12 for the slow corner and 0.88 for the
# fast one, the wire corners that sign-off times. The kit's extraction rules
# hold one process corner only.
proc write_corner_spefs {prefix} {
    write_spef ${prefix}_typ.spef
    set source [open ${prefix}_typ.spef]
    set text [read $source]
    close $source
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "${prefix}_typ.spef has no line *C_UNIT 1 PF to scale"
        }
        set target [open ${prefix}_$corner.spef w]
        puts -nonewline $target $scaled
        close $target
    }
}
