# Scan chain stitch by location

set block [ord::get_db_block]

# Take the scan_in ports that drive nothing yet, since a hardened block's
# chains already have theirs
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend scan_ports $index
        }
    }
}
set scan_ports [lsort -integer $scan_ports]
set scan_chains [llength $scan_ports]

# Find the clock port and edge behind a clock pin, through clock gates,
# buffers and inverters
proc scan_clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            error "stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^ICG} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $cell]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            error "stitch: clock of [[$iterm getInst] getName] passes $cell [$inst getName]"
        }
    }
}

# Group of a flop along its chain. Where the caller sets scan_group_columns,
# a list of x boundaries in database units, a gated flop goes with its
# clock gate and a free one with its column, so that neighbours on a chain
# share most of their clock path. Otherwise every flop is in one group.
proc scan_group {inst x} {
    global scan_group_columns
    if {![info exists scan_group_columns]} {
        return all
    }
    foreach candidate [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$candidate isOutputSignal] && [regexp {^ICG} [[[$candidate getInst] getMaster] getName]]} {
            return [[$candidate getInst] getName]
        }
    }
    set column 0
    foreach boundary $scan_group_columns {
        if {$x >= $boundary} {
            incr column
        }
    }
    return column_$column
}

# Collect the scan flops by clock domain; repair may have resized them to
# any size, so they are found by their scan input
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains [scan_clock_root [$inst findITerm CLK]] [list $inst $x $y]
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
if {$total == 0} {
    error "stitch: no scan flops"
}

# Share the chains among the domains by size, the largest first, keeping
# one chain for each domain still to come
if {[dict size $domains] > $scan_chains} {
    error "stitch: [dict size $domains] clock domains for $scan_chains chains"
}
set domains [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains]
set chains {}
set left $scan_chains
set remaining $total
set later [dict size $domains]
dict for {domain flops} $domains {
    incr later -1
    set count [expr {max(1, min($left - $later, round(double($left) * [llength $flops] / $remaining)))}]
    set left [expr {$left - $count}]
    set remaining [expr {$remaining - [llength $flops]}]

    # Order the flops in a serpentine of bands, four rows high, group by
    # group from west to east where the caller groups them
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set groups {}
    foreach flop $flops {
        dict lappend groups [scan_group [lindex $flop 0] [lindex $flop 1]] $flop
    }
    set placed_groups {}
    dict for {group members} $groups {
        set centre [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
        lappend placed_groups [list $centre $members]
    }
    set ordered {}
    foreach group [lsort -integer -index 0 $placed_groups] {
        set keyed {}
        foreach flop [lindex $group 1] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        lappend ordered {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    }

    # Cut it into chains of near-equal length
    set size [llength $ordered]
    if {ceil(double($size) / $count) > $scan_chain_limit} {
        error "stitch: $size flops in domain $domain need chains over $scan_chain_limit"
    }
    for {set j 0} {$j < $count} {incr j} {
        set start [expr {$j * $size / $count}]
        set end [expr {($j + 1) * $size / $count - 1}]
        lappend chains [list $domain [lrange $ordered $start $end]]
    }
}
if {[llength $chains] != $scan_chains} {
    error "stitch: [llength $chains] chains made, $scan_chains ports"
}

# Give a flop output a net if synthesis left it open
proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

# Remove a cell whose outputs drive nothing, and then its own dead drivers
proc scan_remove_dead {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return
        }
        lappend inputs $net
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
            scan_remove_dead $driver
        }
    }
}

# Centre of a port's first pin
proc scan_port_centre {block name} {
    set pin [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# Share the ports among the domains in chain order
set domain_ports {}
set position 0
foreach chain $chains {
    dict lappend domain_ports [lindex $chain 0] [lindex $scan_ports $position]
    incr position
}

# Wire each chain from its scan_in port to its scan_out port
set report [open $results/scan_chains.txt w]
set position 0
foreach chain $chains {
    lassign $chain domain flops
    set free [dict get $domain_ports $domain]
    set index [lindex $free 0]
    # Where the caller groups the flops, the chains come west to east, and
    # so do their ports along the edge, so take the westmost free pair. The
    # nearest pair can leave a far one to the last chain.
    if {[info exists scan_group_columns]} {
        set best ""
        foreach candidate $free {
            set x [lindex [scan_port_centre $block "scan_in\[$candidate\]"] 0]
            if {$best eq "" || $x < $best} {
                set best $x
                set index $candidate
            }
        }
    }
    dict set domain_ports $domain [lsearch -all -inline -not -exact $free $index]

    # End the chain at whichever end lies nearer its output pin
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "stitch: no ports for chain $index"
    }
    set pin [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach {}
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
        lassign [$end getLocation] x y
        lappend reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $reach 0] < [lindex $reach 1]} {
        set flops [lreverse $flops]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [lindex $flops end]
    foreach pattern $scan_sync_first {
        if {[string match $pattern [$last getName]]} {
            set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
            break
        }
    }

    # Join the first flop to the input port
    [[lindex $flops 0] findITerm SI] connect [$input getNet]

    # Join each flop to the one before
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set previous [scan_output_net $block [lindex $flops [expr {$k - 1}]]]
        [[lindex $flops $k] findITerm SI] connect $previous
    }

    # Drive the output port from the last flop, freeing its tie cell
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_dead $driver
    }
    set tail [[lindex $flops end] findITerm QN]
    set tail_net [$tail getNet]
    if {$tail_net ne "NULL"} {
        foreach iterm [$tail_net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbNet_destroy $tail_net
    } else {
        $tail connect $port_net
    }

    puts $report [format "%d %d %s %s %s" $index [llength $flops] [lindex $domain 0] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr position
}
close $report
puts "stitch: $total flops in $position chains of at most [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]"
