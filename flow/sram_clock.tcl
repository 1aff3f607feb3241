# SRAM clock pins off the core clock trunk
#
# The tree builder hangs the SRAMs' clock pins on nets that also feed clock
# gates and buffers, so that those pins lie on the core clock trunk, which
# must be twice the minimum width. Widened there, the trunk's last wire
# breaks the spacing rule to the macro's next pin, 0.25 um away (run za).
# Each such net's driver gets a twin of the same cell on the same input,
# placed where the driver is and legalized beside it, that drives the SRAM
# clock pins alone, together with the antenna diodes beside those pins.
# The SRAMs keep their depth in the tree, one buffer below the same net,
# and their new net feeds no clock cell, so it is a leaf net and no part
# of the trunk. Needs flow/clock_trunk.tcl.

proc sram_pin_distance {iterm pins} {
    lassign [$iterm getAvgXY] ok x y
    set best inf
    foreach pin $pins {
        lassign [$pin getAvgXY] ok px py
        set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
    }
    return $best
}

proc split_sram_clocks {tag} {
    set block [ord::get_db_block]
    set count 0
    foreach net [core_clock_trunk] {
        set driver NULL
        set sram_pins {}
        set diodes {}
        set others {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$master isBlock]} {
                lappend sram_pins $iterm
            } elseif {[$master getName] eq "sg13g2_antennanp"} {
                lappend diodes $iterm
            } else {
                lappend others $iterm
            }
        }
        if {[llength $sram_pins] == 0} {
            continue
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            error "SRAM clock pins on trunk net [$net getName], which no clock buffer drives"
        }
        if {[llength $others] == 0} {
            error "trunk net [$net getName] feeds SRAM clock pins and diodes only"
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set parent [$input getNet]
        if {$parent eq "NULL" || [llength [$parent getITerms]] >= 9} {
            error "no room on the net above [$buffer getName] for a twin"
        }
        incr count
        set twin [odb::dbInst_create $block [$buffer getMaster] ${tag}_sramclkbuf_$count]
        set leaf [odb::dbNet_create $block ${tag}_sramclknet_$count]
        $leaf setSigType CLOCK
        [$twin findITerm A] connect $parent
        [$twin findITerm X] connect $leaf
        lassign [$buffer getLocation] x y
        $twin setOrient [$buffer getOrient]
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        set moved {}
        foreach iterm $sram_pins {
            lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        # A diode goes with the SRAM pins when it lies nearer to one of
        # them than to any other sink of the net
        set taken 0
        foreach diode $diodes {
            if {[sram_pin_distance $diode $sram_pins] < [sram_pin_distance $diode $others]} {
                $diode disconnect
                $diode connect $leaf
                incr taken
            }
        }
        foreach iterm $sram_pins {
            $iterm disconnect
            $iterm connect $leaf
        }
        puts "SRAM clock split [$net getName]: [$twin getName] beside [$buffer getName] drives $moved and $taken of [llength $diodes] diodes"
    }
    puts "SRAM clock pins taken off the trunk: $count nets split"
    return $count
}
