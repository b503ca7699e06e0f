# Top clock tree

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/query.tcl

read_db $results/place.odb
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time hold at the fast corner too, since repair must see both
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(FLOW_MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)]

# Price clock wires as M5, where the trunks are routed
set_wire_rc -clock -layer $clock_wire_layer

# Find the spine and the columns
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low [tcl::mathfunc::max {*}[lmap tile [tile_row south] {[$tile getBBox] yMax}]]
set spine_high [tcl::mathfunc::min {*}[lmap tile [tile_row north] {[$tile getBBox] yMin}]]
set axis [expr {($spine_low + $spine_high) / 2}]
set column_x [lmap tile [tile_row south] {[$tile getBBox] xMin}]
set pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
lassign [pin_span [$db findMaster $tile_cell] clk] clock_low clock_high
set clock_offset [expr {round(($clock_low + $clock_high) / 2 * $dbu)}]

# Insert a clock buffer at x y in microns, driven by a net, and return the
# net that it drives
proc clock_buffer {name driver x y} {
    global block dbu clock_trunk_cell
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] $name]
    [$inst findITerm A] connect $driver
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Build the trunk: a root at the spine's centre, a buffer halfway along
# each half of the spine, and a tap under the tiles' clock pins in each
# column
set clock_net [[$block findBTerm clk] getNet]
set sinks [lsearch -all -inline -not [$clock_net getITerms] NULL]
set centre [expr {([lindex $column_x 0] + [lindex $column_x end] + [[[lindex [tile_row south] end] getBBox] dx]) / 2}]
set root [clock_buffer clk_root $clock_net $centre $axis]
set trunks {}
foreach side {west east} first {0 2} {
    set x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2 + $clock_offset}]
    set trunk [clock_buffer clk_trunk_$side $root $x $axis]
    foreach column [list $first [expr {$first + 1}]] {
        dict set taps $column [clock_buffer clk_tap_$column $trunk [expr {[lindex $column_x $column] + $clock_offset}] $axis]
    }
}

# Move every sink to the tap of its column, the west column's to the first,
# and take the RAM clock pins off until the tree is built
set rams {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set column [expr {max(0, min(3, ($x - [lindex $column_x 0]) / $pitch))}]
    $iterm disconnect
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_cell} {
        lappend rams [list $iterm $column]
    } else {
        $iterm connect [dict get $taps $column]
    }
}
detailed_placement
foreach name [concat clk_root clk_trunk_west clk_trunk_east [lmap column {0 1 2 3} {string cat clk_tap_ $column}]] {
    set_dont_touch [get_cells $name]
}
puts "cts: trunk of [expr {3 + [dict size $taps]}] buffers, [llength $sinks] sinks on the taps, [llength $rams] RAM clock pins held back"

# Build trees below the taps, below every clock gate and at the ring node
set tree_nets [lmap column [dict keys $taps] {[dict get $taps $column] getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_trunk_cell
file mkdir $results/reports
report_cts -out_file $results/reports/cts_tree.txt

# Hang each RAM clock pin on the nearest net of its column's tree that
# clocks registers directly
proc register_nets {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $cell]} {
                lappend todo [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $cell]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend found $net
        }
    }
    return $found
}
foreach ram $rams {
    lassign $ram iterm column
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach net [register_nets [dict get $taps $column]] {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $net $distance]
                }
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register net in column $column for [[$iterm getInst] getName]"
    }
    $iterm connect [lindex $best 0]
}
puts "cts: [llength $rams] RAM clock pins on the register trees"

# Constrain again with propagated clocks, so that the port budgets count
# from the built tree
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Repair slew and load, then setup, then hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Join the new cells to the supplies
connect_supplies

# Report timing with the tree at both corners
estimate_parasitics -placement
report_check_types -scenes slow -max_delay -min_delay -digits 1 > $results/reports/cts_slow.txt
report_check_types -scenes fast -max_delay -min_delay -digits 1 > $results/reports/cts_fast.txt
report_tns -digits 1 >> $results/reports/cts_slow.txt
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
report_clock_latency -digits 1 > $results/reports/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $results/reports/cts_hold_paths.txt
report_design_area
foreach file {cts_slow cts_fast cts_skew} {
    puts [read [open $results/reports/$file.txt]]
}

# Save
write_db $results/cts.odb
write_def $results/cts.def
