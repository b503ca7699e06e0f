# Functional ECO on a routed database

# Connect a pin to a net, or disconnect it with an empty net, past the
# do-not-touch marks that hold the start's cells and nets
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set objects [list $inst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    if {$net ne ""} {
        lappend objects $net
    }
    set marks [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    foreach object $objects mark $marks {
        $object setDoNotTouch $mark
    }
}

# Create the patch's nets and cells, and connect every pin but the clocks
proc eco_apply {} {
    global eco_nets eco_cells eco_connections eco_ports
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::eco_insts {}
    set ::eco_touched [dict create]
    foreach name $eco_nets {
        if {[$block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        odb::dbNet_create $block $name
    }
    foreach cell $eco_cells {
        lassign $cell name master_name source
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no cell $master_name for $source"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "eco: instance $name exists already"
        }
        lappend ::eco_insts [odb::dbInst_create $block $master $name]
    }
    foreach connection $eco_connections {
        lassign $connection inst_name pin kind net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: no net $net_name for $inst_name/$pin"
        }
        set net [eco_past_port_buffer $net]
        set net_name [$net getName]
        eco_connect [[$block findInst $inst_name] findITerm $pin] $net
        if {$kind eq "old"} {
            dict set ::eco_touched $net_name 1
        }
    }

    # New ports take the name of their net
    foreach port $eco_ports {
        lassign $port port_name direction kind net_name
        set net [$block findNet $net_name]
        $net rename $port_name
        set bterm [odb::dbBTerm_create $net $port_name]
        $bterm setIoType [string toupper $direction]
        $bterm setSigType SIGNAL
    }
    puts "eco: [llength $eco_nets] nets and [llength $::eco_insts] cells added, [dict size $::eco_touched] existing nets gain pins"
}

# An input port's net that feeds a buffer: the buffer's output, so that the
# patch reads the port through it as the rest of the level does
proc eco_past_port_buffer {net} {
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port $bterm
        }
    }
    if {$port eq ""} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Port merge: the port reads its old value OR a new register (through its QN)
proc eco_merge {} {
    global eco_merges
    set block [ord::get_db_block]
    set db [ord::get_db]
    set index 0
    foreach merge $eco_merges {
        lassign $merge port_name kind register_net
        set port_net [[$block findBTerm $port_name] getNet]

        # find the buffer that drives the port, and its input net
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: port $port_name has no driving cell"
        }
        set buffer_input [[$driver getInst] findITerm A]
        set old_net [$buffer_input getNet]

        # insert the OR between the old value and the buffer
        set suffix "merge_$index"
        set inverted [odb::dbNet_create $block eco_${suffix}_reg]
        set merged [odb::dbNet_create $block eco_${suffix}_out]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_${suffix}_inv]
        set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco_${suffix}_or]
        eco_connect [$inverter findITerm A] [$block findNet $register_net]
        eco_connect [$inverter findITerm Y] $inverted
        eco_connect [$gate findITerm A] $old_net
        eco_connect [$gate findITerm B] $inverted
        eco_connect [$gate findITerm Y] $merged
        eco_connect $buffer_input $merged
        lappend ::eco_insts $inverter $gate
        dict set ::eco_touched [$old_net getName] 1
        dict set ::eco_touched [$merged getName] 1
        incr index
    }
}

# Centre of a pin, or of an instance that is already placed
proc eco_iterm_xy {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_bterm_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each new cell at the mean of the nets it joins, each net at the mean
# of its fixed pins and its new cells, by a few rounds of averaging
proc eco_targets {insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set fixed [dict create]
    set members [dict create]
    set nets_of [dict create]
    foreach inst $insts {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net_name [$net getName]
            dict lappend nets_of $name $net_name
            if {[dict exists $fixed $net_name]} {
                continue
            }
            set xs {}
            set ys {}
            set movable {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[dict exists $new [$other_inst getName]]} {
                    lappend movable [$other_inst getName]
                } else {
                    lassign [eco_iterm_xy $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                if {[llength [$bterm getBPins]] > 0} {
                    lassign [eco_bterm_xy $bterm] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            dict set fixed $net_name [list $xs $ys]
            dict set members $net_name [lsort -unique $movable]
        }
    }

    # A new register on a gated branch of few registers also leans to them,
    # so that its clock gate reaches it
    global eco_clocks eco_gated_siblings
    if {[info exists eco_gated_siblings]} {
        set block [ord::get_db_block]
        foreach clock $eco_clocks {
            lassign $clock name siblings
            if {[llength $siblings] > $eco_gated_siblings || ![dict exists $nets_of $name]} {
                continue
            }
            set xs {}
            set ys {}
            foreach sibling $siblings {
                lassign [eco_iterm_xy [[$block findInst $sibling] findITerm CLK]] x y
                lappend xs $x
                lappend ys $y
            }
            dict set fixed "clock $name" [list $xs $ys]
            dict set members "clock $name" {}
            foreach copy {1 2 3} {
                dict lappend nets_of $name "clock $name"
            }
        }
    }

    # start every new cell at the middle of the core
    set core [[ord::get_db_block] getCoreArea]
    set start [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set place [dict create]
    foreach inst $insts {
        dict set place [$inst getName] $start
    }
    for {set round 0} {$round < 30} {incr round} {
        set net_xy [dict create]
        dict for {net_name pins} $fixed {
            lassign $pins xs ys
            foreach member [dict get $members $net_name] {
                lassign [dict get $place $member] x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs] > 0} {
                dict set net_xy $net_name [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
            }
        }
        foreach inst $insts {
            set name [$inst getName]
            set xs {}
            set ys {}
            foreach net_name [dict get $nets_of $name] {
                if {[dict exists $net_xy $net_name]} {
                    lassign [dict get $net_xy $net_name] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] > 0} {
                dict set place $name [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
            }
        }
    }
    return $place
}

# Hang each new register on the clock net of one of its siblings, the
# registers that share its clock in the new netlist. On a clock named in
# eco_clock_scored, with the start's clock arrivals given, it takes the
# sibling that scores least: the sibling's
# distance from the mean arrival of its clock's registers at the slow
# corner, which sign-off's port skew counts from, plus eco_clock_ps_per_um
# for each um from the new register, plus eco_clock_ps_per_load for each new
# register already hung on that net, so that new registers spread over
# leaves and no leaf takes a long net of them. Otherwise it takes the
# nearest sibling. The arrivals come from a file of lines 'mean CLOCK PS'
# and 'arrival CLOCK INSTANCE PS'. In the top's first ECO, five collector
# registers took the core reset synchronizer's leaf, 18 ps after the mean,
# and in the next one, six flag registers and three ring node registers
# along 300 um of the spine took one feeder's leaf and, through
# eco_clock_reach, one new buffer, which brought them 54 to 65 ps after the
# mean against sign-off's bound of 44.4 ps (runs/reuse_eco.rst). Scored on
# the ring clock as well, whose bound is 250 ps, its new registers went up
# to 222 um from their leaves, and the new buffers that they took slowed the
# ring clock's root.
set eco_clock_ps_per_um 1.0
set eco_clock_ps_per_load 25.0
set eco_clock_scored_insts [dict create]
set eco_clock_max_um 45
if {![info exists eco_clock_scored]} {
    set eco_clock_scored {}
}
proc eco_clocks {place {arrivals_file ""}} {
    global eco_clocks eco_clock_ps_per_um eco_clock_ps_per_load eco_clock_scored eco_clock_max_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set means [dict create]
    set arrivals [dict create]
    if {$arrivals_file ne ""} {
        set file [open $arrivals_file]
        while {[gets $file line] >= 0} {
            switch -- [lindex $line 0] {
                mean {dict set means [lindex $line 1] [lindex $line 2]}
                arrival {dict set arrivals [lindex $line 2] [list [lindex $line 1] [lindex $line 3]]}
                default {error "eco: unread line of $arrivals_file: $line"}
            }
        }
        close $file
        if {[dict size $means] == 0 || [dict size $arrivals] == 0} {
            error "eco: no mean or no arrivals in $arrivals_file"
        }
    }
    set added [dict create]
    set ::eco_clock_scored_insts [dict create]
    foreach clock $eco_clocks {
        lassign $clock inst_name siblings port
        lassign [dict get $place $inst_name] x y
        # score only on the clocks named in eco_clock_scored
        set scored 0
        foreach sibling $siblings {
            if {[dict exists $arrivals $sibling]} {
                set scored [expr {$port && [lindex [dict get $arrivals $sibling] 0] in $::eco_clock_scored}]
                break
            }
        }
        set best ""
        set best_score 1e30
        set best_distance 0
        set best_off ""
        # a scored register takes a sibling within eco_clock_max_um where
        # one has an arrival, since it hangs on that leaf without a buffer
        set near 0
        if {$scored} {
            foreach sibling $siblings {
                lassign [eco_iterm_xy [[$block findInst $sibling] findITerm CLK]] sx sy
                if {[dict exists $arrivals $sibling] && abs($sx - $x) + abs($sy - $y) <= $eco_clock_max_um * $dbu} {
                    set near 1
                    break
                }
            }
        }
        foreach sibling $siblings {
            set sibling_inst [$block findInst $sibling]
            if {$sibling_inst eq "NULL"} {
                error "eco: no register $sibling in the database"
            }
            lassign [eco_iterm_xy [$sibling_inst findITerm CLK]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            set off ""
            if {$scored} {
                if {![dict exists $arrivals $sibling] || ($distance > $eco_clock_max_um * $dbu && $near)} {
                    continue
                }
                lassign [dict get $arrivals $sibling] clock_name arrival
                if {![dict exists $means $clock_name]} {
                    error "eco: no mean arrival of $clock_name in $arrivals_file"
                }
                set off [expr {abs($arrival - [dict get $means $clock_name])}]
                set net_name [[[$sibling_inst findITerm CLK] getNet] getName]
                set loads [expr {[dict exists $added $net_name] ? [dict get $added $net_name] : 0}]
                set score [expr {$off + $eco_clock_ps_per_um * $distance / 1000.0 + $eco_clock_ps_per_load * $loads}]
            } else {
                set score $distance
            }
            if {$score < $best_score} {
                set best_score $score
                set best $sibling_inst
                set best_distance $distance
                set best_off $off
            }
        }
        if {$best eq ""} {
            error "eco: register $inst_name has no sibling with a known clock arrival"
        }
        set net [[$best findITerm CLK] getNet]
        eco_connect [[$block findInst $inst_name] findITerm CLK] $net
        dict set ::eco_touched [$net getName] 1
        dict incr added [$net getName]
        if {$scored} {
            dict set ::eco_clock_scored_insts $inst_name 1
        }
        if {$best_off ne ""} {
            puts [format "eco: %s clocked from %s beside %s, %.1f um away, its arrival %.1f ps from the mean" \
                $inst_name [$net getName] [$best getName] [expr {$best_distance / 1000.0}] $best_off]
        } else {
            puts [format "eco: %s clocked from %s beside %s, %.1f um away" $inst_name [$net getName] [$best getName] \
                [expr {$best_distance / 1000.0}]]
        }
    }
}

# Put the new cells at their targets and legalise them alone
proc eco_place {insts place {padding 0}} {
    foreach inst $insts {
        set master [$inst getMaster]
        lassign [dict get $place [$inst getName]] x y
        $inst setOrient R0
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
    eco_legalize $insts $padding
}

proc eco_legalize {insts {padding 0}} {
    set movable [dict create]
    foreach inst $insts {
        dict set movable [$inst getName] 1
    }
    if {$padding > 0} {
        set_placement_padding -instances $insts -left $padding -right $padding
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Clusters of spare cells, one at the centre of the cells whose names begin
# with each unit's prefix. Inputs are tied low through a tie cell of the
# cluster, and outputs are left open.
proc eco_spares {units mix prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spares {}
    set index 0
    foreach unit $units {
        set xs {}
        set ys {}
        set length [string length $unit]
        foreach inst [$block getInsts] {
            if {[string equal -length $length $unit [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
                lassign [eco_iterm_xy [lindex [$inst getITerms] 0]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            error "eco: spare cluster $unit matches no cell"
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set tie_net [odb::dbNet_create $block ${prefix}${index}_low]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}${index}_tie]
        [$tie findITerm L] connect $tie_net
        set cluster [list $tie]
        set count 0
        foreach {master_name copies} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no spare cell $master_name"
            }
            for {set copy 0} {$copy < $copies} {incr copy} {
                set inst [odb::dbInst_create $block $master ${prefix}${index}_$count]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                lappend cluster $inst
                incr count
            }
        }
        foreach inst $cluster {
            $inst setDoNotTouch 1
        }
        dict set ::eco_spare_places $index [list $x $y [llength $cluster]]
        foreach inst $cluster {
            lappend spares $inst
            dict set ::eco_spare_target [$inst getName] [list $x $y]
        }
        puts [format "eco: spare cluster %d at %.1f %.1f um, %d cells, for %s" $index [expr {$x / 1000.0}] \
            [expr {$y / 1000.0}] [llength $cluster] $unit]
        incr index
    }
    return $spares
}

# Destroy the wires of every net whose pins changed, so that the router
# routes it again
proc eco_unroute {} {
    set block [ord::get_db_block]
    set count 0
    dict for {net_name unused} $::eco_touched {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: wires of $count changed nets removed"
}

# Free track on the north edge for a new pin: the M3 track nearest to x_want
# within the stretch, at least min_gap from every other pin
proc eco_free_pin_x {x_low x_high x_want min_gap} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M3]
    set grid [$block findTrackGrid $layer]
    set taken {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set best ""
    foreach x [$grid getGridX] {
        if {$x < $x_low || $x > $x_high} {
            continue
        }
        set clear 1
        foreach other $taken {
            if {abs($other - $x) < $min_gap} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($x - $x_want) < abs($best - $x_want))} {
            set best $x
        }
    }
    if {$best eq ""} {
        error "eco: no free M3 track between $x_low and $x_high"
    }
    return $best
}

# Move each target out of crowded rows: fill square bins of bin_um up to
# max_share of their area, taking for each cell the nearest bin with room,
# in the order of the cells' names
proc eco_spread {place insts bin_um max_share} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {int($bin_um * $dbu)}]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set columns [expr {int(ceil(double([$core dx]) / $bin))}]
    set rows [expr {int(ceil(double([$core dy]) / $bin))}]
    set room [dict create]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            dict set room $column,$row [expr {$max_share * double($bin) * $bin}]
        }
    }

    # take out the area of every cell that stays
    set moving [dict create]
    foreach inst $insts {
        dict set moving [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]
        set row [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]
        set key [expr {$column / $bin}],[expr {$row / $bin}]
        if {[dict exists $room $key]} {
            dict set room $key [expr {[dict get $room $key] - double([$box dx]) * [$box dy]}]
        }
    }

    # give each new cell the nearest bin that still has room
    set moved 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set name [$inst getName]
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        lassign [dict get $place $name] x y
        set column [expr {max(0, min($columns - 1, int(($x - $x0) / $bin)))}]
        set row [expr {max(0, min($rows - 1, int(($y - $y0) / $bin)))}]
        set found ""
        for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
            set best_distance 1e30
            for {set dc -$ring} {$dc <= $ring} {incr dc} {
                for {set dr -$ring} {$dr <= $ring} {incr dr} {
                    if {max(abs($dc), abs($dr)) != $ring} {
                        continue
                    }
                    set key [expr {$column + $dc}],[expr {$row + $dr}]
                    if {![dict exists $room $key] || [dict get $room $key] < $area} {
                        continue
                    }
                    set distance [expr {abs($dc) + abs($dr)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set found $key
                    }
                }
            }
        }
        if {$found eq ""} {
            error "eco: no room for $name"
        }
        dict set room $found [expr {[dict get $room $found] - $area}]
        if {$found ne "$column,$row"} {
            lassign [split $found ,] new_column new_row
            set x [expr {$x0 + ($new_column + 0.5) * $bin}]
            set y [expr {$y0 + ($new_row + 0.5) * $bin}]
            dict set place $name [list $x $y]
            incr moved
        }
    }
    puts "eco: $moved of [llength $insts] new cells moved to a bin with room"
    return $place
}

# Clock port behind a clock pin, through clock gates and buffers
proc eco_clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "eco: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}

# Rebuild each new register on its scan twin under its own name, before it
# is placed
proc eco_scan_swap {registers swap} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach name $registers {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set twin ""
        foreach {plain scan} $swap {
            if {[string match ${plain}* [$master getName]]} {
                set twin [$db findMaster ${scan}[string range [$master getName] [string length $plain] end]]
            }
        }
        if {$twin eq ""} {
            error "eco: no scan twin for $name ([$master getName])"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set index [lsearch -exact $::eco_insts $inst]
        $inst rename ${name}.plain
        set scan_inst [odb::dbInst_create $block $twin $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            eco_connect [$scan_inst findITerm $pin] $net
        }
        set ::eco_insts [lreplace $::eco_insts $index $index $scan_inst]
    }
    puts "eco: [llength $registers] new registers on their scan twins"
}

# Put each placed new register on a scan chain of its clock: join its scan
# enable to that of the nearest scan flop, and append it to the chain whose
# last flop lies nearest, up to the chain limit. The chain listing of the
# start is written again with the new lengths and ends.
proc eco_scan_stitch {registers listing_in listing_out limit} {
    set block [ord::get_db_block]
    set chains {}
    set stream [open $listing_in]
    foreach line [split [read $stream] \n] {
        set fields [split [string trim $line] " "]
        if {[llength $fields] == 5} {
            lappend chains $fields
        }
    }
    close $stream
    set scan_flops {}
    set new [dict create]
    foreach name $registers {
        dict set new $name 1
    }
    foreach inst [$block getInsts] {
        if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] \
                && ![dict exists $new [$inst getName]]} {
            lappend scan_flops $inst
        }
    }
    foreach name $registers {
        set scan_inst [$block findInst $name]
        lassign [$scan_inst getLocation] x y

        # scan enable of the nearest scan flop
        set best ""
        set best_distance 1e30
        foreach flop $scan_flops {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $flop
            }
        }
        set enable_net [[$best findITerm SE] getNet]
        eco_connect [$scan_inst findITerm SE] $enable_net
        dict set ::eco_touched [$enable_net getName] 1

        # Insert the flop ahead of the nearest scan flop of its clock, on a
        # chain with room, so that no chain's end moves off its port
        set clock [eco_clock_root [$scan_inst findITerm CLK]]
        set chosen ""
        set best_distance 1e30
        foreach flop $scan_flops {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance >= $best_distance} {
                continue
            }
            if {[eco_clock_root [$flop findITerm CLK]] ne $clock} {
                continue
            }
            set port [eco_chain_of $flop]
            set index [lsearch -index 0 -exact $chains $port]
            if {$index < 0 || [lindex $chains $index 1] >= $limit} {
                continue
            }
            set best_distance $distance
            set chosen $flop
            set chosen_index $index
        }
        if {$chosen eq ""} {
            error "eco: no chain of $clock with room for $name"
        }
        lassign [lindex $chains $chosen_index] port length chain_clock first last
        set input [$chosen findITerm SI]
        eco_connect [$scan_inst findITerm SI] [$input getNet]
        eco_connect $input [[$scan_inst findITerm QN] getNet]
        dict set ::eco_touched [[$scan_inst findITerm SI] getNet] 1
        dict set ::eco_touched [[$scan_inst findITerm QN] getNet] 1
        if {[$chosen getName] eq $first} {
            set first $name
        }
        lset chains $chosen_index [list $port [expr {$length + 1}] $chain_clock $first $last]
        lappend scan_flops $scan_inst
        puts [format "eco: %s ahead of %s on chain %d (%s), now %d flops" $name [$chosen getName] $port $clock \
            [expr {$length + 1}]]
    }
    set stream [open $listing_out w]
    foreach chain $chains {
        puts $stream [join $chain " "]
    }
    close $stream
}

# Route the changed nets, and route again over what a pass leaves, up to a
# number of passes
proc eco_route {reports layers top passes} {
    set options [list -output_drc $reports/reuse_violations.rpt -verbose 1 \
        -bottom_routing_layer [lindex [split $layers -] 0] -top_routing_layer $top]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        detailed_route {*}$options
        drt::check_drc -output_file $reports/reuse_check.rpt
        set report [open $reports/reuse_check.rpt]
        set markers [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: $markers routing markers after pass $pass"
        if {$markers == 0} {
            return
        }
    }
    error "eco: $markers routing markers after $passes passes"
}

# Hold every cell of the start: a repair may not resize or remove it, and
# legalisation moves only the cells that the ECO and its repair add
proc eco_hold_start {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 1
        incr count
    }
    puts "eco: $count cells of the start held in place"
}

proc eco_detailed_placement {{start {}}} {
    set held {}
    foreach inst [concat [[ord::get_db_block] getInsts] $start] {
        if {([$inst isDoNotTouch] || [lsearch -exact $start $inst] >= 0) && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Let a routed repair of setup swap the start's logic cells for another
# threshold of the same size, which keeps each in its place; the spares stay
# held. Gives the cells, for eco_hold and eco_detailed_placement.
proc eco_release_start {} {
    set start {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend start $inst
        }
    }
    puts "eco: [llength $start] cells of the start may take another threshold"
    return $start
}

proc eco_hold {cells} {
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
}

proc eco_release {cells} {
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
}

# Repair the slew, load and fanout of the new nets, which synthesis sized
# without wires, and unless told otherwise of the start's nets that gained
# pins: every other net of the start is held meanwhile
proc eco_repair_new_nets {{touched 1}} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] && ![string match eco_* [$net getName]] && ![$net isSpecial]
                && !($touched && [dict exists $::eco_touched [$net getName]])} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    estimate_parasitics -placement
    repair_design
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Chain of a scan flop: the scan_in port that its scan input leads back to,
# through the flops and buffers ahead of it
proc eco_chain_of {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set steps 0} {$steps < 10000} {incr steps} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
                return $port
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: scan input of [$flop getName] leads to no port"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^SDF} $master]} {
            set net [[$driver findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "eco: scan input of [$flop getName] passes $master [$driver getName]"
        }
    }
    error "eco: scan input of [$flop getName] leads round a loop"
}

# Each new clock gate takes the size and the test enable of the nearest
# existing one, which the tree builder sized for its branch
proc eco_gate_enables {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [lsearch -exact $::eco_insts $inst] < 0} {
            lappend gates $inst
        }
    }
    foreach inst $::eco_insts {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e30
        foreach gate $gates {
            lassign [$gate getLocation] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $gate
            }
        }
        set net [[$best findITerm SE] getNet]
        eco_connect [$inst findITerm SE] $net
        dict set ::eco_touched [$net getName] 1
        $inst swapMaster [$best getMaster]
        puts "eco: [$inst getName] takes [[$best getMaster] getName] and its test enable from [$net getName], as [$best getName] does"
    }
}

# Give the new registers that legalization left farther than reach_um from
# their clock leaf's buffer a buffer of their own, of the leaf's size, on the
# leaf's input net and beside the leaf, so that neither the leaf nor the net
# ahead of it stretches: the new buffer drives the long wire. Registers that
# took their leaf by clock arrival (eco_clocks) stay on it: each new buffer
# loads the tap net ahead of the leaf, and in the top's trial with eleven of
# them, the port registers behind the detoured lane root of release 1.4,
# already 44.0 ps after the mean, came 47.7 ps after it, with the ring
# clock's root input at 0.3228 ns against 0.32.
proc eco_clock_reach {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    foreach inst $::eco_insts {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        if {[dict exists $::eco_clock_scored_insts [$inst getName]]} {
            continue
        }
        set driver ""
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        lassign [eco_iterm_xy $clock] x y
        lassign [eco_iterm_xy [$driver findITerm A]] dx dy
        if {abs($x - $dx) + abs($y - $dy) > $reach_um * $dbu} {
            dict lappend groups [$driver getName] $inst
        }
    }
    set buffers {}
    set index 0
    dict for {driver_name insts} $groups {
        set driver [$block findInst $driver_name]
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_$index]
        set net [odb::dbNet_create $block eco_clock_${index}_net]
        $net setSigType CLOCK
        set input [[$driver findITerm A] getNet]
        eco_connect [$buffer findITerm A] $input
        eco_connect [$buffer findITerm Y] $net
        foreach inst $insts {
            eco_connect [$inst findITerm CLK] $net
        }
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set ::eco_touched [$input getName] 1
        dict set ::eco_touched [[[$driver findITerm Y] getNet] getName] 1
        lappend buffers $buffer
        lappend ::eco_insts $buffer
        puts "eco: [llength $insts] new registers far from $driver_name take their clock from eco_clock_$index"
        incr index
    }
    if {[llength $buffers] > 0} {
        eco_legalize $buffers
    }
}
