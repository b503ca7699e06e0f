# Floorplan and scan check of the tile

# Targets of the specification
set target_utilization 0.58
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.01
set target_edge top
set upright_orientations {R0 MX MY R180}
set highest_layer M5
set chain_limit 300

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# Read the flow settings and the design
set ::env(FLOW_RESULTS) [file dirname $::env(CHECK_DEF)]
set ::env(FLOW_SDC) ""
source flow/tile/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "check: $stage targets on $::env(CHECK_DEF)"

# Settings against the targets
if {abs($utilization - $target_utilization) > 1e-6} {
    fail "settings: utilization $utilization, target $target_utilization"
} else {
    pass "settings: utilization $utilization"
}
if {abs($aspect - $target_aspect) > 1e-6} {
    fail "settings: aspect $aspect, target $target_aspect"
} else {
    pass "settings: aspect $aspect"
}
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers top_layer $top_layer] {
    set top [lindex [split $value -] end]
    if {[[$tech findLayer $top] getRoutingLevel] > $highest} {
        fail "settings: $name $value reach above $highest_layer"
    } else {
        pass "settings: $name $value"
    }
}
if {$pin_edge ne $target_edge} {
    fail "settings: pins on the $pin_edge edge, target $target_edge"
} else {
    pass "settings: pins on the $pin_edge edge"
}
if {$scan_chain_limit > $chain_limit} {
    fail "settings: chains of up to $scan_chain_limit flops, limit $chain_limit"
} else {
    pass "settings: chains of up to $scan_chain_limit flops"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $target_aspect) > $aspect_tolerance * $target_aspect} {
    fail [format "outline: %.3f:1, target %.1f:1 with the long edge horizontal" $ratio $target_aspect]
} else {
    pass [format "outline: %.2f x %.2f um, %.3f:1" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]
}

# Starting utilization, with the scan flops in but before any repair
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set used [expr {$cell_area / ([$core dx] * double([$core dy]))}]
if {$stage eq "floorplan"} {
    if {abs($used - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization: %.1f%%, target %.1f%%" [expr {100 * $used}] [expr {100 * $target_utilization}]]
    } else {
        pass [format "utilization: %.1f%%" [expr {100 * $used}]]
    }
} else {
    puts [format "note utilization after placement: %.1f%%" [expr {100 * $used}]]
}

# Pins on the top edge, on layers up to the highest
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$box yMax] != [$die yMax] || $level > $highest} {
                lappend misplaced [$bterm getName]
            }
        }
    }
}
if {$pins == 0} {
    fail "pins: none placed"
} elseif {[llength $misplaced] > 0} {
    fail "pins: [llength $misplaced] off the $target_edge edge or above $highest_layer, such as [lrange $misplaced 0 4]"
} else {
    pass "pins: $pins on the $target_edge edge"
}

# Pins clear of the supply straps on their layers
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend straps $box
            }
        }
    }
}
set shorted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach strap $straps {
                if {[$strap getTechLayer] eq [$box getTechLayer]
                        && [$box xMax] > [$strap xMin] && [$box xMin] < [$strap xMax]
                        && [$box yMax] > [$strap yMin] && [$box yMin] < [$strap yMax]} {
                    lappend shorted [$bterm getName]
                }
            }
        }
    }
}
if {[llength $straps] == 0} {
    fail "grid: no supply straps"
} elseif {[llength $shorted] > 0} {
    fail "pins: [llength $shorted] on supply straps, such as [lrange $shorted 0 4]"
} else {
    pass "pins: clear of [llength $straps] supply shapes"
}

# Macros upright
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getOrient] ni $upright_orientations} {
            fail "macro: [$inst getName] stands [$inst getOrient]"
        }
    }
}
pass "macros: $macros checked for orientation"

# Supply pins on supply nets
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 5} {
                fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating == 0} {
    pass "supply: every supply pin on a supply net"
} else {
    fail "supply: $floating supply pins unconnected"
}

# Signal wires up to the highest layer
set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest} {
            incr high_wires
        }
    }
}
if {$high_wires > 0} {
    fail "routing: $high_wires signal shapes above $highest_layer"
} else {
    pass "routing: no signal shape above $highest_layer"
}

# Scan chains, traced from each scan_in port to its scan_out port
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName][expr {$inverted ? " inverted" : ""}]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^ICG} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
            if {[regexp {^INV} $cell]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return "logic [$inst getName]"
        }
    }
    return "none"
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_reach {net} {
    set inputs {}
    set ports {}
    set todo [list $net]
    set seen {}
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return [list $inputs $ports]
}

if {$stage eq "placed"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            incr scan_flops
        }
    }
    set chained 0
    set chains 0
    foreach input [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$input getName] -> index]} {
            continue
        }
        incr chains
        set output "scan_out\[$index\]"
        set net [$input getNet]
        set flops {}
        set domains {}
        set ended 0
        while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
            lassign [scan_reach $net] inputs ports
            if {$output in $ports} {
                set ended 1
                break
            }
            if {[llength $inputs] != 1} {
                if {[llength $inputs] > 1} {
                    fail "chain $index: [$net getName] feeds [llength $inputs] scan inputs"
                }
                break
            }
            set next [lindex $inputs 0]
            lappend flops $next
            dict set domains [clock_root [$next findITerm CLK]] 1
            set net [[$next findITerm QN] getNet]
        }
        incr chained [llength $flops]
        if {!$ended} {
            fail "chain $index: does not reach $output after [llength $flops] flops"
        } elseif {[llength $flops] > $chain_limit} {
            fail "chain $index: [llength $flops] flops, limit $chain_limit"
        } elseif {[dict size $domains] != 1 || [string match "logic *" [dict keys $domains]] \
                || [dict keys $domains] eq "none"} {
            fail "chain $index: clock domains [dict keys $domains]"
        } else {
            set last [[lindex $flops end] getName]
            set synchronizer 0
            foreach pattern $scan_sync_first {
                if {[string match $pattern $last]} {
                    set synchronizer 1
                }
            }
            if {$synchronizer} {
                fail "chain $index: ends on the synchronizer stage $last"
            } else {
                pass "chain $index: [llength $flops] flops on [dict keys $domains]"
            }
        }
    }
    if {$chains == 0} {
        fail "scan: no scan_in ports"
    } elseif {$chained != $scan_flops} {
        fail "scan: $chained of $scan_flops scan flops on chains"
    } else {
        pass "scan: all $scan_flops scan flops on $chains chains"
    }
}

# Verdict
if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all targets met"
