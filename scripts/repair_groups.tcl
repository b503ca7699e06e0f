# Repair cells of the top by the net group that they serve, and by the
# length of the route from the group's driver to the farthest pin behind
# each cell. Run on any stage's database of the top (GROUPS_DB).

read_db $::env(GROUPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair cells by the names that each step gives them, as in cell_classes
set repair_classes {
    hold {^hold[0-9]}
    setup {^rebuffer[0-9]|^split[0-9]|^remap[0-9]|^max_length[0-9]}
    slew {^load_slew[0-9]}
    ports {^input[0-9]|^output[0-9]|_port[0-9]*$}
}
proc repair_class {inst} {
    global repair_classes
    set name [$inst getName]
    foreach {class pattern} $repair_classes {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return ""
}

# A repair cell that passes its input on: one input and one output
proc passes {inst} {
    if {[repair_class $inst] eq ""} {
        return 0
    }
    set inputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

# The unit that owns a register or block, with its column where it has one:
# a tile, a RAM, the drain buffers, a column stage, the feeder, the link
# input, the ring node or the output. Synthesis names the registers by their
# module and the gates by number only.
proc own_unit {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        if {[regexp {^fakeregfile_128} [$master getName]]} {
            return plane_ram
        }
        set kind [expr {[regexp {^fakeregfile} [$master getName]] ? "ram" : "tile"}]
        return $kind:[column_of $inst]
    }
    if {[regexp {^u_wb_stage_(\d+)\.u_(north|south)_buffer\.} $name -> column]} {
        return drain_buffer:$column
    }
    if {[regexp {^u_(wb_stage|feeder)_(\d+)\.} $name -> unit column]} {
        return $unit:$column
    }
    if {[regexp {^u_(link_in|ring_node|wb_out|core_reset_sync|ring_reset_sync)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
proc column_of {inst} {
    if {[regexp {^u_(?:wb_stage|feeder|tile|raw_ram)_(\d+)} [$inst getName] -> column]} {
        return [expr {$column % 4}]
    }
    return ""
}
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

# The units of the registers, blocks and ports that a gate reaches, forward
# through the gates behind its output or back through those before its
# inputs, at most a few hundred gates away
proc units_from {inst direction} {
    set todo [list $inst]
    set seen [dict create [$inst getName] 1]
    set units {}
    set steps 0
    while {[llength $todo] > 0 && $steps < 300} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        incr steps
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {$direction eq "forward" ? ![$pin isOutputSignal] : ![$pin isInputSignal]} {
                continue
            }
            foreach port [$net getBTerms] {
                dict set units port:[$port getName] 1
            }
            foreach other [$net getITerms] {
                if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                    continue
                }
                set next [$other getInst]
                if {[dict exists $seen [$next getName]]} {
                    continue
                }
                dict set seen [$next getName] 1
                if {[is_register $next]} {
                    set unit [own_unit $next]
                    if {$unit ne ""} {
                        dict set units $unit 1
                    }
                } else {
                    lappend todo $next
                }
            }
        }
    }
    return [dict keys $units]
}

# The driver of a net through passing repair cells: {kind object}
proc root_of {net} {
    while 1 {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port $port]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return [list none $net]
        }
        set inst [$driver getInst]
        if {![passes $inst]} {
            return [list pin $driver]
        }
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return [list none $inst]
        }
    }
}

# The pins behind a net through passing repair cells
proc ends_behind {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[passes $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[ends_behind $next]
            }
        } else {
            lappend found [list pin $pin]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend found [list port $port]
        }
    }
    return $found
}

proc centre {kind object} {
    global dbu
    if {$kind eq "port"} {
        set box [lindex [$object getBPins] 0]
        set box [lindex [$box getBoxes] 0]
    } else {
        set box [$object getBBox]
    }
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Name the group of a driver and the ends behind a repair cell. Shift paths
# count only where the cell feeds nothing but scan inputs.
proc source_units {root} {
    lassign $root kind object
    if {$kind eq "port"} {
        return [list port:[$object getName]]
    }
    if {$kind ne "pin"} {
        return {}
    }
    set inst [$object getInst]
    if {[is_register $inst]} {
        return [list [own_unit $inst]]
    }
    return [units_from $inst back]
}
proc end_units {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        return [list port:[$object getName]]
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[is_register $inst]} {
        if {[[$inst getMaster] isBlock]} {
            return [list "[own_unit $inst]/$pin"]
        }
        return [list "[own_unit $inst]/[expr {$pin eq "SI" ? "SI" : "D"}]"]
    }
    return [units_from $inst forward]
}
proc group_of {root ends} {
    set from [source_units $root]
    set to {}
    set shift_only 1
    foreach end $ends {
        foreach unit [end_units $end] {
            if {![regexp {/SI$} $unit]} {
                set shift_only 0
            }
            lappend to $unit
        }
    }
    if {$shift_only && [llength $to] > 0} {
        return scan_shift
    }
    set to [lsearch -all -inline -not -regexp $to {/SI$}]
    set all [concat $from $to]
    if {[lsearch -regexp $all {^port:scan_en}] >= 0} {
        return scan_enable
    }
    if {[lsearch -regexp $all {^port:scan_}] >= 0} {
        return scan_ports
    }
    if {[lsearch -regexp $all {^port:(rst_n|ring_rst_n)|reset_sync}] >= 0} {
        return resets
    }
    if {[lsearch -regexp $all {^port:ring_|^ring_node}] >= 0} {
        return ring
    }
    if {[lsearch -regexp $to {^port:}] >= 0} {
        return output_ports
    }
    if {[lsearch -regexp $all {^link_in|^plane_ram|^port:rs_}] >= 0} {
        return [expr {[lsearch -regexp $to {^feeder}] >= 0 ? "feeder_hops" : "link_and_plane_table"}]
    }
    if {[lsearch -regexp $all {^port:wb_}] >= 0} {
        return writeback_ports
    }
    if {[lsearch -regexp $all {^ram:}] >= 0} {
        return raw_rams
    }
    if {[lsearch -regexp $to {^tile:\d/rec_}] >= 0} {
        return feeder_to_tiles
    }
    if {[lsearch -regexp $to {^feeder}] >= 0} {
        set columns [lsort -unique [lmap unit [concat $from $to] {
            expr {[regexp {^feeder:(\d)} $unit -> column] ? $column : [continue]}}]]
        if {[lsearch -regexp $from {^tile:}] >= 0} {
            return feeder_credits
        }
        return [expr {[llength $columns] > 1 ? "feeder_hops" : "feeder_local"}]
    }
    if {[lsearch -regexp $to {^tile:}] >= 0} {
        return drain_credits
    }
    if {[lsearch -regexp $from {^tile:}] >= 0} {
        return drains
    }
    if {[lsearch -regexp $all {^(wb_stage|drain_buffer|wb_out)}] >= 0} {
        set columns [lsort -unique [lmap unit $all {
            expr {[regexp {^(?:wb_stage|drain_buffer):(\d)} $unit -> column] ? $column : [regexp {^wb_out} $unit] ? 4 : [continue]}}]]
        if {[llength $columns] > 1} {
            return writeback_hops
        }
        return [expr {[lsearch -regexp $all {^drain_buffer}] >= 0 ? "drain_buffers" : "writeback_local"}]
    }
    return other
}

# With GROUPS_CUTS, count instead the nets whose pins lie on both sides of
# each cut across the spine (x in um), by group, and stop
if {[info exists ::env(GROUPS_CUTS)]} {
    set cuts $::env(GROUPS_CUTS)
    if {$cuts eq "rams"} {
        # Across each column's raw-RAM pair: the west RAM, the gap and the
        # east RAM
        set tile_rows {north MX {u_tile_0 u_tile_1 u_tile_2 u_tile_3} south R0 {u_tile_4 u_tile_5 u_tile_6 u_tile_7}}
        source flow/top/query.tcl
        set cuts {}
        foreach north [tile_row north] south [tile_row south] {
            set boxes [lsort -integer -index 0 [lmap ram [list [tile_ram $north] [tile_ram $south]] {
                set box [$ram getBBox]; list [$box xMin] [$box xMax]}]]
            lassign $boxes west east
            foreach x [list [expr {([lindex $west 0] + [lindex $west 1]) / 2}] \
                    [expr {([lindex $west 1] + [lindex $east 0]) / 2}] [expr {([lindex $east 0] + [lindex $east 1]) / 2}]] {
                lappend cuts [format %.2f [expr {double($x) / $dbu}]]
            }
        }
    }
    set cut_counts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set driver ""
        set ends {}
        foreach pin [$net getITerms] {
            lappend xs [lindex [centre pin $pin] 0]
            if {[$pin isOutputSignal]} {
                set driver [list pin $pin]
            } else {
                lappend ends [list pin $pin]
            }
        }
        foreach port [$net getBTerms] {
            lappend xs [lindex [centre port $port] 0]
            if {[$port getIoType] eq "INPUT"} {
                set driver [list port $port]
            } else {
                lappend ends [list port $port]
            }
        }
        if {[llength $xs] < 2 || $driver eq ""} {
            continue
        }
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set crossed {}
        foreach x $cuts {
            if {$low < $x && $high > $x} {
                lappend crossed $x
            }
        }
        if {![llength $crossed]} {
            continue
        }
        set group [group_of [root_of [[lindex $driver 1] getNet]] $ends]
        foreach x $crossed {
            dict incr cut_counts "$x $group"
            dict incr cut_counts "$x all"
        }
    }
    foreach key [lsort -dictionary [dict keys $cut_counts]] {
        puts [format "CUT %8.2f %-22s %5d" {*}$key [dict get $cut_counts $key]]
    }
    exit
}

# Count each repair cell once, under the group and length of the farthest
# end behind it
set bins {10 30 60 120}
proc bin_of {length} {
    global bins
    set low 0
    foreach high $bins {
        if {$length < $high} {
            return [format "%d-%d" $low $high]
        }
        set low $high
    }
    return [format ">%d" $low]
}
set counts {}
set total 0
foreach inst [$block getInsts] {
    set class [repair_class $inst]
    if {$class eq "" || $class eq "ports"} {
        continue
    }
    set net [input_net $inst]
    set out [output_net $inst]
    if {$net eq "NULL" || $out eq "NULL"} {
        continue
    }
    set root [root_of $net]
    if {[lindex $root 0] eq "none"} {
        set root [list none $inst]
    }
    lassign [centre {*}$root] x0 y0
    set far -1
    set far_end ""
    set ends [ends_behind $out]
    foreach end $ends {
        lassign [centre {*}$end] x y
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length > $far} {
            set far $length
            set far_end $end
        }
    }
    if {$far_end eq ""} {
        set group unloaded
        set far 0
    } else {
        set group [group_of $root $ends]
    }
    dict incr counts "$class $group [bin_of $far]"
    dict incr counts "$class $group all"
    dict incr counts "$class all [bin_of $far]"
    incr total
}

# One line a class, group and bin
foreach key [lsort [dict keys $counts]] {
    lassign $key class group bin
    puts [format "GROUP %-6s %-18s %-8s %6d" $class $group $bin [dict get $counts $key]]
}
puts [format "GROUP total %d" $total]
