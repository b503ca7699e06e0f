# Top routed repair

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/query.tcl
source flow/eco/patch.tcl

read_db $results/$::env(FLOW_ECO_INPUT).odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time hold at the fast corner too, each corner in its own mode
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_corner_scenes

# Route again, and first, each clock net that the router sent far round the
# crowded spine, at most half as long again as the box of its pins and
# 10 um, on the clock layers. In release 1.4 the root net of one drain buffer
# lane's gated branch, whose pins span 80 x 20 um, ran 402 um over the south
# tiles: its leaf buffers took a 327 ps edge, over the cells' limit of
# 320 ps, and the lane's registers their clock 113 ps after the mean of the
# port registers, where sign-off allows 44 ps. The next longest clock net
# against its box ran 2.4 times the box and 10 um (runs/top_cts.rst).
# Routing all 1,364 clock nets first from the global route instead left 38
# routing markers that three passes of the detailed router did not clear.
set detoured [detoured_clock_nets $clock_detour_ratio]
if {[llength $detoured] > 0} {
    global_route -start_incremental
    foreach net $detoured {
        # a held net keeps its route in the incremental route
        $net setDoNotTouch 0
        hook_route_nets [get_nets [$net getName]] $clock_layers [expr {1.5 * [pin_box_length $net] + 10}]
        odb::dbWire_destroy [$net getWire]
        # Take a sink off the net and back, so that the incremental route
        # takes the net up again
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                eco_connect $pin ""
                eco_connect $pin $net
                break
            }
        }
    }
    global_route -end_incremental
    connect_supplies
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        detailed_route -output_drc $results/reports/eco_violations.rpt \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
        drt::check_drc -output_file $results/reports/eco_check.rpt
        set report [open $results/reports/eco_check.rpt]
        set markers [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: $markers routing markers after pass $pass of the clock nets' new routes"
        if {$markers == 0} {
            break
        }
    }
    foreach net $detoured {
        if {[$net getWire] eq "NULL"} {
            error "eco: clock net [$net getName] has no route"
        }
        puts [format "eco: clock net %s now routed %.1f um" [$net getName] \
            [expr {double([[$net getWire] getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    }
}

# Time the routed wires. Extraction refuses a layout whose accepted routing
# markers short two nets, and the routed repair is then skipped, so that the
# sign-off of the rest can still run. The constraints are read on these
# wires, so that each corner's port budgets count from its clock arrivals.
set extracted [expr {![catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]}]
if {$extracted} {
    extract_routed eco_start
}
read_corner_constraints $sdc

# Leave the scan ports' paths into the ring node out of setup repair, as in
# the clock tree stage
in_each_mode {
    set_false_path -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
}
if {$extracted} {
    set setup_slack [sta::worst_slack_cmd max]
    set hold_slack [sta::worst_slack_cmd min]
    puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps" \
        [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
} else {
    puts "eco: no routed repair, extraction stopped: $message"
    set setup_slack 0
    set hold_slack 0
}

# Find the clock buffers that leave a register's clock pin slower than the
# bound, which stands for sign-off's 60 ps at the typical corner, or an
# input of the tree itself, a buffer's or a clock gate's, slower than the
# second bound
proc slow_clock_drivers {bound {tree_bound 0}} {
    set drivers {}
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $bound} {
            lappend pins $pin
        }
    }
    if {$tree_bound > 0} {
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]
                    && ![get_property $pin is_register_clock]
                    && ![get_property [get_cells -of_objects $pin] is_macro]
                    && [get_property $pin slew_max] > $tree_bound} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_name [get_cells -of_objects $driver]]
        }
    }
    return [lsort -unique $drivers]
}
set slow_drivers [slow_clock_drivers $clock_slew_bound $clock_net_slew_bound]

# Split a leaf buffer's sinks across the longer side of their box, and give
# the half that holds the slowest sink a buffer of its own on the same input
# net, so that both halves keep the leaf's insertion delay
proc split_leaf {inst} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set sinks {}
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            lassign [[$pin getInst] getLocation] x y
            set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
            lappend sinks [list $pin $x $y [get_property [get_pins $name] slew_max]]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set slowest [lindex [lsort -real -decreasing -index 3 $sinks] 0 0]
    set moved [expr {[lsearch -exact [lmap sink $high {lindex $sink 0}] $slowest] >= 0 ? $high : $low}]
    set kept [expr {$moved eq $high ? $low : $high}]
    set label [$inst getName]_split
    for {set index 1} {[$block findInst $label] ne "NULL" || [$block findNet ${label}_net] ne "NULL"} {incr index} {
        set label [$inst getName]_split$index
    }
    set split [odb::dbInst_create $block [$inst getMaster] $label]
    set net [odb::dbNet_create $block ${label}_net]
    $net setSigType CLOCK
    eco_connect [$split findITerm A] $input
    eco_connect [$split findITerm Y] $net
    foreach part [list $moved $kept] buffer [list $split $inst] {
        if {[$buffer isDoNotTouch]} {
            continue
        }
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]]] / [llength $part])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]]] / [llength $part])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    foreach sink $moved {
        eco_connect [lindex $sink 0] $net
    }
    puts "eco: clock driver [$inst getName] split, [llength $moved] of [llength $sinks] sinks on $label"
}

# Longest side of the box of a driver's sinks, in microns
proc sink_span {inst} {
    set xs {}
    set ys {}
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            lassign [[$pin getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Legalise after a repair. On the ECO's start every cell of release 1.4 is
# held, and only the cells that the ECO and the repair add move.
proc legalize {} {
    global start
    if {$::env(FLOW_ECO_INPUT) eq "drt"} {
        detailed_placement
    } else {
        eco_detailed_placement $start
    }
}

# After a functional ECO every cell of the start stays held: repair sizes and
# adds new cells alone, and hold repair moves no cell to make room. Releasing the start for threshold swaps let the hold
# repair inside the setup repair resize a start flop, which legalization
# then moved.
set repair_options {}
set start {}
set frozen [expr {$::env(FLOW_ECO_INPUT) ne "drt"}]
set hold_options {}
set locked {}
if {$frozen} {
    set repair_options {-sequence {size buffer}}
    set hold_options {-skip_cell_moves -skip_placing_again}
    # Lock the start's cells for the whole stage, since the repairs make
    # room by moving placed cells, whether held or not
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

# Repair only a routed layout that misses, and route what changed. Hold is
# repaired without a margin here, because the wires are known. A clock
# buffer that leaves a sink too slow takes the next size up of the tree's
# buffers. Where its sinks spread wider than a leaf should, or it has no
# larger size, its sinks are split between two buffers instead, since the
# wire and not the driver then sets the slew, and a larger driver only
# looked faster on the wires that the resizing had taken out. A clock gate
# that leaves its tree's first buffers too slow takes the next drive of the
# gate: in the routed layout of release 1.4, splitting the root of one
# drain buffer lane's branch in three left the ICGx1 driving three BUFx16f
# inputs over the tree's bound.
set leaf_span 15
if {$setup_slack < $routed_setup_margin * 1e-12 || $hold_slack < $routed_hold_margin * 1e-12
        || [llength $slow_drivers] > 0} {
    global_route -start_incremental
    set db [ord::get_db]
    set sizes [concat $clock_buffers $clock_trunk_cell]
    # Drives of the kit's clock gates that a slow gate may take, the same
    # function and pins as the ICGx1 that synthesis instantiates
    set gate_drives {1 2 3 4 5}
    while {[llength $slow_drivers] > 0} {
        set resized 0
        foreach name $slow_drivers {
            set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
            if {$inst eq "NULL"} {
                error "eco: clock driver $name is not in the database"
            }
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] && [regexp {^ICG} $master]} {
                puts "eco: clock gate $name ($master) is held by the ECO's start, and stays"
                continue
            }
            if {[regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
                set next ""
                foreach size [lsort -integer $gate_drives] {
                    if {$size > $drive} {
                        set next ICGx${size}_$flavour
                        break
                    }
                }
                if {$next eq "" || [$db findMaster $next] eq "NULL"} {
                    puts "eco: clock gate $name ($master) has no larger size, and stays"
                    continue
                }
                $inst swapMaster [$db findMaster $next]
                puts "eco: clock gate $name from $master to $next"
                incr resized
                continue
            }
            set index [lsearch $sizes $master]
            if {$index < 0} {
                puts "eco: clock driver $name ($master) is no tree buffer, and stays"
                continue
            }
            set sinks [llength [lsearch -all -inline [lmap pin [[[$inst findITerm Y] getNet] getITerms] \
                {$pin isInputSignal}] 1]]
            if {($index == [llength $sizes] - 1 || [$inst isDoNotTouch]) && $sinks < 2} {
                puts "eco: clock driver $name ($master) has one sink and no larger size, and stays"
                continue
            }
            if {$index == [llength $sizes] - 1 || [sink_span $inst] > $leaf_span || [$inst isDoNotTouch]} {
                split_leaf $inst
                incr resized
                continue
            }
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
            puts "eco: clock driver $name from $master to [lindex $sizes [expr {$index + 1}]]"
            incr resized
        }
        if {$resized == 0} {
            break
        }
        set slow_drivers [slow_clock_drivers $clock_slew_bound $clock_net_slew_bound]
    }
    if {$setup_slack < $routed_setup_margin * 1e-12} {
        repair_timing -setup -setup_margin $routed_setup_margin {*}$repair_options
    }
    eco_hold $start
    repair_hold $routed_hold_margin $hold_options
    legalize
    check_placement -verbose
    global_route -end_incremental
    connect_supplies
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        detailed_route -output_drc $results/reports/eco_violations.rpt \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
        drt::check_drc -output_file $results/reports/eco_check.rpt
        set report [open $results/reports/eco_check.rpt]
        set markers [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: $markers routing markers after pass $pass"
        if {$markers == 0} {
            break
        }
    }
    # Time the new wires once more, and repair again what the round before
    # left: the split leaves and the repaired nets were timed on estimates,
    # and once routed, hold at a register of a split leaf came 3 ps short
    # of the margin (runs/top_area.rst). A round's detailed route can also
    # take a new path for a net that the repair touched: in the ECO of the
    # reuse check, the second round rerouted the east tiles' scan enable,
    # whose input then missed setup at u_tile_3 by 20 ps at sign-off, so
    # every round is timed again on its own extracted wires.
    for {set round 2} {$round <= $eco_rounds + 1} {incr round} {
        extract_routed eco_round
        set setup_slack [sta::worst_slack_cmd max]
        set hold_slack [sta::worst_slack_cmd min]
        puts [format "eco: after round %d, setup slack %.1f ps, hold slack %.1f ps" [expr {$round - 1}] \
            [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
        if {$setup_slack >= $routed_setup_margin * 1e-12 && $hold_slack >= $routed_hold_margin * 1e-12} {
            break
        }
        if {$round > $eco_rounds} {
            puts "eco: $eco_rounds rounds left setup or hold under its margin"
            break
        }
        global_route -start_incremental
        if {$setup_slack < $routed_setup_margin * 1e-12} {
            repair_timing -setup -setup_margin $routed_setup_margin {*}$repair_options
        }
        eco_hold $start
        repair_hold $routed_hold_margin $hold_options
        legalize
        check_placement -verbose
        global_route -end_incremental
        connect_supplies
        for {set pass 1} {$pass <= $route_passes} {incr pass} {
            detailed_route -output_drc $results/reports/eco_violations.rpt \
                -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
            drt::check_drc -output_file $results/reports/eco_check.rpt
            set report [open $results/reports/eco_check.rpt]
            set markers [regexp -all {violation type} [read $report]]
            close $report
            puts "eco: $markers routing markers after pass $pass of round $round"
            if {$markers == 0} {
                break
            }
        }
    }
} else {
    puts "eco: nothing to repair"
}

# Save, with the start's cells placed again as they were
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_db $results/eco.odb
write_def $results/eco.def
