# Floorplan and scan check of the top

# Targets of the specification
set target_utilization 0.53
set target_aspect 2.7
set aspect_tolerance 0.1
set channel_limit 12.0
set target_keepout_size 15.0
set target_keepout_position 0.6
set target_keepout_layers {M1 M2 M3 M4 M5}
set target_rows {north MX {u_tile_0 u_tile_1 u_tile_2 u_tile_3} south R0 {u_tile_4 u_tile_5 u_tile_6 u_tile_7}}
set target_edges {rs_* left wb_* right ring_* bottom scan_* bottom clk bottom rst_n bottom}
set upright_orientations {R0 MX MY R180}
set highest_layer M7
set chain_limit 300
set pending_key zru_floorplan_utilization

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
source flow/top/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan scan placed}} {
    error "check: stage $stage is not floorplan, scan or placed"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $stage targets of the top on $::env(CHECK_DEF)"

# Settings against the targets
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers top_layer $top_layer] {
    if {[[$tech findLayer [lindex [split $value -] end]] getRoutingLevel] > $highest} {
        fail "settings: $name $value reach above $highest_layer"
    } else {
        pass "settings: $name $value"
    }
}
if {$scan_chain_limit > $chain_limit} {
    fail "settings: chains of up to $scan_chain_limit flops, limit $chain_limit"
} else {
    pass "settings: chains of up to $scan_chain_limit flops"
}
if {$keepout_size != $target_keepout_size || $keepout_position != $target_keepout_position
        || $keepout_layers ne $target_keepout_layers} {
    fail "settings: keep-out $keepout_size um at $keepout_position on $keepout_layers"
} else {
    pass "settings: keep-out $keepout_size um at $keepout_position of the core width on $keepout_layers"
}
if {[lrange $tile_rows 0 end] ne [lrange $target_rows 0 end]} {
    fail "settings: tile rows $tile_rows"
} else {
    pass "settings: tile rows and orientations"
}
set before $failures
foreach {name side} [list pin_west left pin_east right pin_south_ring bottom pin_south_centre bottom] {
    foreach pattern [set $name] {
        set target ""
        foreach {target_pattern target_side} $target_edges {
            if {[string match $target_pattern [string trimright $pattern *]]} {
                set target $target_side
            }
        }
        if {$target ne $side} {
            fail "settings: $name puts $pattern on the $side edge, target [expr {$target eq "" ? "none" : $target}]"
        }
    }
}
if {$failures == $before} {
    pass "settings: pin edges of the rasterizer links, writeback, ring, clock, reset and scan enable"
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $target_aspect) > $aspect_tolerance * $target_aspect} {
    fail [format "outline: %.2f:1, target about %.1f:1" $ratio $target_aspect]
} else {
    pass [format "outline: %.2f x %.2f um, %.2f:1" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]
}

# Tiles in their rows, oriented, with narrow channels between them
set rows {}
foreach {row orient names} $target_rows {
    set tiles {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "tiles: no instance $name"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            fail "tiles: $name stands [$inst getOrient], target $orient"
        }
        lappend tiles $inst
    }
    dict set rows $row $tiles
    set before $failures
    set widest 0.0
    for {set k 1} {$k < [llength $tiles]} {incr k} {
        set west [[lindex $tiles [expr {$k - 1}]] getBBox]
        set east [[lindex $tiles $k] getBBox]
        set channel [expr {double([$east xMin] - [$west xMax]) / $dbu}]
        set widest [expr {max($widest, $channel)}]
        if {$channel < 0 || $channel > $channel_limit || [$east yMin] != [$west yMin]} {
            fail [format "tiles: channel of %.3f um west of %s" $channel [[lindex $tiles $k] getName]]
        }
    }
    if {$failures == $before} {
        pass [format "tiles: %s row %s, channels up to %.3f um" $row $orient $widest]
    }
}
set spine_low [tcl::mathfunc::max {*}[lmap tile [dict get $rows south] {[$tile getBBox] yMax}]]
set spine_high [tcl::mathfunc::min {*}[lmap tile [dict get $rows north] {[$tile getBBox] yMin}]]
if {$spine_high <= $spine_low} {
    fail "tiles: the rows do not face each other across a spine"
}

# Macros upright, inside the core and clear of each other
set before $failures
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getOrient] ni $upright_orientations} {
            fail "macros: [$inst getName] stands [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macros: [$inst getName] reaches outside the core"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]
                && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
            fail "macros: [$first getName] overlaps [$second getName]"
        }
    }
}
if {$failures == $before} {
    pass "macros: [llength $macros] upright, inside the core and apart"
}

# Keep-out at its place, blocking cells and its routing layers
set half [expr {round($target_keepout_size / 2 * $dbu)}]
set centre_x [expr {round([$core xMin] + $target_keepout_position * [$core dx])}]
set centre_y [expr {($spine_low + $spine_high) / 2}]
set keepout [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
proc covers {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] <= $x0 + 1 && [$box yMin] <= $y0 + 1 && [$box xMax] >= $x1 - 1 && [$box yMax] >= $y1 - 1}]
}
proc meets {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
        set hard 1
    }
}
if {!$hard} {
    fail "keep-out: no hard placement blockage covers it"
}
foreach layer $target_keepout_layers {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box $keepout]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "keep-out: $layer is not obstructed"
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[meets [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[meets [$row getBBox] $keepout]} {
        lappend intruders [$row getName]
    }
}
if {[llength $intruders] > 0} {
    fail "keep-out: [llength $intruders] cells or rows inside, such as [lrange $intruders 0 4]"
} elseif {$hard} {
    pass [format "keep-out: %.1f um square centred at %.3f %.3f um, blocking cells and %s" \
        $target_keepout_size [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
        [join $target_keepout_layers ,]]
}

# Top-logic utilization: the top's cells, taps aside, over the core less
# the macros and the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area - $target_keepout_size * $target_keepout_size}]
set used [expr {$cell_area / $free_area}]
set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2)" [expr {100 * $used}] $cell_area $free_area]
if {$stage eq "placed"} {
    puts "note utilization after placement: $figure"
} elseif {$used >= $target_utilization} {
    pass "utilization: $figure"
} else {
    set listed 0
    if {[file exists signoff/pending]} {
        set file [open signoff/pending]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq $pending_key} {
                set listed 1
            }
        }
        close $file
    }
    if {$listed} {
        puts "miss utilization: $figure, target [expr {100 * $target_utilization}]%, listed as $pending_key in signoff/pending"
    } else {
        fail "utilization: $figure, target [expr {100 * $target_utilization}]%"
    }
}

# Pins on their edges and on layers up to the highest, the clock at the
# centre of the south edge. The power grid and pins stages come after the
# scan stage, so there the pins and the grid are left to the check on
# pins.def.
if {$stage eq "scan"} {
    puts "skip pins and grid: placed by the power grid and pins stages, checked on pins.def"
} else {
    set misplaced {}
    set unplaced {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr pins
        if {[llength [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]] == 0} {
            lappend unplaced [$bterm getName]
            continue
        }
        set edge ""
        foreach {pattern side} $target_edges {
            if {[string match $pattern [$bterm getName]]} {
                set edge $side
            }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set on [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
                    bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
                if {$edge eq "" || ![dict get $on $edge] || [[$box getTechLayer] getRoutingLevel] > $highest} {
                    lappend misplaced [$bterm getName]
                }
                if {[$bterm getName] eq "clk"} {
                    set offset [expr {double(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) / $dbu}]
                    if {abs($offset) > 1.0} {
                        fail [format "pins: clk %.3f um from the centre of the south edge" $offset]
                    }
                }
            }
        }
    }
    if {$pins == 0} {
        fail "pins: none placed"
    } elseif {[llength $unplaced] > 0} {
        fail "pins: [llength $unplaced] not placed, such as [lrange $unplaced 0 4]"
    } elseif {[llength $misplaced] > 0} {
        fail "pins: [llength $misplaced] off their edge or above $highest_layer, such as [lrange $misplaced 0 4]"
    } else {
        pass "pins: $pins on their edges"
    }

    # Pins clear of the supply straps on their layers, and the grid on M1 to M9
    set straps {}
    set grid_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend straps $box
                    dict set grid_layers [[$box getTechLayer] getName] 1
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
                    if {[$strap getTechLayer] eq [$box getTechLayer] && [$box xMax] > [$strap xMin] && [$box xMin] < [$strap xMax]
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
    set missing_layers {}
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $grid_layers $layer]} {
            lappend missing_layers $layer
        }
    }
    if {[llength $missing_layers] > 0} {
        fail "grid: no straps on $missing_layers"
    } else {
        pass "grid: rails and straps on [lsort [dict keys $grid_layers]]"
    }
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

# Clock port and edge behind a clock pin, through gates, buffers and inverters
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

# Scan inputs, tile pins and ports that a net reaches through buffers and
# inverters
proc scan_reach {net} {
    set inputs {}
    set ports {}
    set blocks 0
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
            if {[[$inst getMaster] isBlock]} {
                incr blocks
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return [list $inputs $ports $blocks]
}

# The top's chains as the stitch will cut them after global placement. It
# takes the scan_in ports that drive nothing yet, shares them among the
# clock domains by size, the largest first, and cuts each domain into
# chains of near-equal length, so the longest chain is known here.
if {$stage eq "scan"} {
    set plain {}
    set domains {}
    foreach inst [$block getInsts] {
        foreach {plain_cell scan_cell} $scan_swap {
            if {[string match ${plain_cell}* [[$inst getMaster] getName]]} {
                lappend plain [$inst getName]
            }
        }
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend domains [clock_root [$inst findITerm CLK]] $inst
        }
    }
    if {[llength $plain] > 0} {
        fail "scan: [llength $plain] flops with a scan twin not swapped, such as [lrange $plain 0 4]"
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[regexp {^scan_in\[\d+\]$} [$bterm getName]] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            incr ports
        }
    }
    set total 0
    dict for {domain flops} $domains {
        incr total [llength $flops]
    }
    if {$total == 0} {
        fail "scan: no scan flops of the top"
    } elseif {[dict size $domains] > $ports} {
        fail "scan: [dict size $domains] clock domains for $ports chains"
    } else {
        set left $ports
        set remaining $total
        set later [dict size $domains]
        set by_size [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains]
        set before $failures
        foreach {domain flops} $by_size {
            incr later -1
            set count [expr {max(1, min($left - $later, round(double($left) * [llength $flops] / $remaining)))}]
            set left [expr {$left - $count}]
            set remaining [expr {$remaining - [llength $flops]}]
            set longest [expr {([llength $flops] + $count - 1) / $count}]
            set chains [expr {$count == 1 ? "1 chain" : "$count chains"}]
            if {[string match "logic *" $domain] || $domain eq "none"} {
                fail "chain plan: [llength $flops] scan flops clocked from $domain"
            } elseif {$longest > $chain_limit} {
                fail "chain plan: [llength $flops] flops on $domain in $chains of up to $longest, limit $chain_limit"
            } else {
                pass "chain plan: [llength $flops] flops on $domain in $chains of up to $longest"
            }
        }
        if {$failures == $before} {
            pass "scan: $total scan flops of the top for $ports chains"
        }
    }
}

# The top's own chains, traced from each scan_in port that does not feed a
# tile to its scan_out port
if {$stage eq "placed"} {
    # Count the spare flops apart, since the placement adds them after the
    # stitch and leaves them off the chains
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    set chained 0
    set chains 0
    foreach input [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$input getName] -> index]} {
            continue
        }
        lassign [scan_reach [$input getNet]] inputs ports blocks
        if {$blocks > 0} {
            continue
        }
        incr chains
        set output "scan_out\[$index\]"
        set net [$input getNet]
        set flops {}
        set domains {}
        set ended 0
        while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
            lassign [scan_reach $net] inputs ports blocks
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
        set last [expr {[llength $flops] > 0 ? [[lindex $flops end] getName] : ""}]
        if {!$ended} {
            fail "chain $index: does not reach $output after [llength $flops] flops"
        } elseif {[llength $flops] > $chain_limit} {
            fail "chain $index: [llength $flops] flops, limit $chain_limit"
        } elseif {[dict size $domains] != 1 || [string match "logic *" [dict keys $domains]] \
                || [dict keys $domains] eq "none"} {
            fail "chain $index: clock domains [dict keys $domains]"
        } elseif {[llength [lmap pattern $scan_sync_first {string match $pattern $last}]] > 0
                && [tcl::mathfunc::max {*}[lmap pattern $scan_sync_first {string match $pattern $last}]]} {
            fail "chain $index: ends on the synchronizer stage $last"
        } else {
            pass "chain $index: [llength $flops] flops on [dict keys $domains]"
        }
    }
    if {$chains == 0} {
        fail "scan: no chains of the top"
    } elseif {$chained != $scan_flops} {
        fail "scan: $chained of $scan_flops scan flops on chains"
    } else {
        pass "scan: all $scan_flops scan flops of the top on $chains chains, $spare_flops spare flops apart"
    }
}

# Verdict
if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all targets met"
