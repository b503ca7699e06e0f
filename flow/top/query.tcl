# Design queries of the top

# Tile instances of a row, west to east
proc tile_row {row} {
    global tile_rows
    foreach {name orient tiles} $tile_rows {
        if {$name eq $row} {
            return [lmap tile $tiles {[ord::get_db_block] findInst $tile}]
        }
    }
    error "query: no tile row $row"
}

# Orientation of a tile row
proc tile_row_orient {row} {
    global tile_rows
    foreach {name orient tiles} $tile_rows {
        if {$name eq $row} {
            return $orient
        }
    }
    error "query: no tile row $row"
}

# Macro on the nets of a tile's ram_ pins
proc tile_ram {tile} {
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ram_* [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $tile && [[$inst getMaster] isBlock]} {
                return $inst
            }
        }
    }
    error "query: no macro on the ram_ pins of [$tile getName]"
}

# Macros that are neither tiles nor a tile's RAM, by name
proc plane_rams {} {
    global tile_cell
    set owned {}
    foreach row {north south} {
        foreach tile [tile_row $row] {
            lappend owned [[tile_ram $tile] getName]
        }
    }
    set rams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $tile_cell && [$inst getName] ni $owned} {
            lappend rams $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
}

# Span in microns of a master's pins whose names match a pattern, along its width
proc pin_span {master pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
                set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
            }
        }
    }
    if {$low eq ""} {
        error "query: no pin of [$master getName] matches $pattern"
    }
    return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# Size of a master in microns
proc master_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round up to a grid
proc round_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Signal pin shapes of a macro master that end within a distance of one of
# its own supply shapes on the same layer, facing it, in the master's
# coordinates: {pin layer xMin yMin xMax yMax}
proc hemmed_pins {master distance} {
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend supplies [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                foreach supply $supplies {
                    lassign $supply supply_layer x0 y0 x1 y1
                    set gap [expr {$x0 - [$box xMax]}]
                    if {$supply_layer eq $layer && $gap >= 0 && $gap < $distance
                            && [$box yMax] > $y0 - $distance && [$box yMin] < $y1 + $distance} {
                        lappend found [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        break
                    }
                }
            }
        }
    }
    return $found
}

# The tile's insertion delay as its slow timing view states it: the mean of
# the shortest and longest clock tree path, rising, at the sharpest slew
proc tile_insertion {} {
    global tile_cell
    foreach lib $::env(FLOW_MACRO_LIBS) {
        if {[file tail $lib] ne "${tile_cell}_SS.lib"} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        set paths {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $kind;" $text]
            set rise [string first "cell_rise" $text $at]
            set values [string first "values(\"" $text $rise]
            if {$at < 0 || $rise < 0 || $values < 0 || [scan [string range $text [expr {$values + 8}] end] %f value] != 1} {
                error "query: $lib states no rising $kind"
            }
            lappend paths $value
        }
        return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    }
    error "query: no slow timing view of $tile_cell among $::env(FLOW_MACRO_LIBS)"
}

# Placement times with ideal clocks, where every clock pin takes the edge at
# once. The tree will reach each tile's clock pin one tile insertion delay
# ahead of the top's registers, so that the tiles' registers and the top's
# share an edge; ideal, the tiles' outputs, whose arcs count from the clock
# pin, came that much late and their inputs that much early. The tiles'
# clock pins are therefore timed that much early until the tree is built.
proc time_tiles_early {} {
    global tile_cell
    set latency [tile_insertion]
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == clk"]
    set_clock_latency [expr {-$latency}] $pins
    puts [format "placement: %d tile clock pins timed %.1f ps early" [llength $pins] $latency]
}

# Half perimeter in microns of the box of a net's pins and ports
proc pin_box_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} {
        return 0
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Clock nets whose routed wire is longer than a multiple of the box of their
# pins and 10 um
proc detoured_clock_nets {ratio} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set length [expr {double([[$net getWire] getLength]) / $dbu}]
        set box [pin_box_length $net]
        if {$length > $ratio * ($box + 10)} {
            puts [format "clock net %s routed %.1f um for a box of %.1f um" [$net getName] $length $box]
            lappend nets $net
        }
    }
    return $nets
}
