# Placed cells by class, and where the hold buffers end

read_db $::env(CLASSES_DB)
set block [ord::get_db_block]

# Count cells by the name that the flow gives each kind
set classes {
    hold {^hold[0-9]}
    setup {^rebuffer[0-9]|^split[0-9]|^remap[0-9]|^max_length[0-9]}
    slew {^load_slew[0-9]}
    ports {^input[0-9]|^output[0-9]|_port[0-9]*$}
    clock {^clkbuf_|^clk_|_split$}
    scan_enable {^scan_en_}
}
set counts {}
foreach class [concat [dict keys $classes] synthesized physical] {
    dict set counts $class 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] ne "CORE"} {
        dict incr counts physical
        continue
    }
    set name [$inst getName]
    set found synthesized
    foreach {class pattern} $classes {
        if {[regexp $pattern $name]} {
            set found $class
            break
        }
    }
    dict incr counts $found
}
set total 0
foreach class [dict keys $counts] {
    if {$class ne "physical"} {
        incr total [dict get $counts $class]
    }
    puts [format "FIGURE cells_%s %d" $class [dict get $counts $class]]
}
puts [format "FIGURE cells_total %d" $total]

# Follow each chain of hold buffers to the pins that it feeds
proc ends_of {net {first 1}} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {^hold[0-9]} [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[ends_of [$output getNet] 0]
                }
            }
        } else {
            lappend found $pin
        }
    }
    if {!$first} {
        foreach port [$net getBTerms] {
            lappend found $port
        }
    }
    return $found
}
# Name the unit of the first register, RAM, tile or port that a pin feeds
proc register_of {pin} {
    set todo [list $pin]
    set visited {}
    while {[llength $todo] > 0} {
        set pin [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [expr {[regexp {^fakeregfile} [$master getName]] ? "ram_logic" : "tile_logic"}]
        }
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            set name [$inst getName]
            return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top_logic"}]
        }
        if {[dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
                return output_port
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal]} {
                    lappend todo $next
                }
            }
        }
    }
    return unknown
}

set ends {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]} [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set first 1
    foreach pin [$input getITerms] {
        if {[$pin isOutputSignal] && [regexp {^hold[0-9]} [[$pin getInst] getName]]} {
            set first 0
        }
    }
    if {!$first} {
        continue
    }
    set length 0
    set net [[$inst findITerm Y] getNet]
    foreach end [ends_of [[$inst findITerm A] getNet]] {
        if {[catch {$end getInst}]} {
            set kind output_port
        } else {
            set master [[$end getInst] getMaster]
            set pin [[$end getMTerm] getName]
            if {[$master isBlock] && [regexp {^fakeregfile} [$master getName]]} {
                set kind ram_$pin
            } elseif {[$master isBlock]} {
                set kind tile_$pin
            } elseif {$pin eq "SI"} {
                set kind scan_in
            } else {
                set kind [register_of $end]
            }
        }
        dict lappend ends $kind $inst
    }
}

# Count each buffer once, under the first end that it feeds
set seen {}
set ram_buffers 0
proc chain_count {first} {
    set count 1
    set net [[$first findITerm Y] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [regexp {^hold[0-9]} [[$pin getInst] getName]]} {
            incr count [chain_count [$pin getInst]]
        }
    }
    return $count
}
foreach kind [lsort [dict keys $ends]] {
    set buffers 0
    foreach first [lsort -unique [dict get $ends $kind]] {
        if {[dict exists $seen [$first getName]]} {
            continue
        }
        dict set seen [$first getName] 1
        incr buffers [chain_count $first]
    }
    if {[regexp {^ram_} $kind]} {
        incr ram_buffers $buffers
    }
    puts [format "hold: %-24s %6d" $kind $buffers]
}
puts [format "FIGURE hold_buffers_on_ram_pins %d" $ram_buffers]
