# Top clock tree

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/query.tcl

read_db $results/place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time hold at the fast corner too, since repair must see both, each corner
# in its own mode
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_corner_scenes
read_corner_constraints $sdc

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

# Insert a buffer at x y in database units, driven by a net, and return the
# net that it drives. The net takes another name than the buffer, as a
# Verilog module cannot hold both.
proc add_buffer {name master driver x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $driver
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}
proc clock_buffer {name driver x y} {
    global clock_trunk_cell
    set net [add_buffer $name $clock_trunk_cell $driver $x $y]
    $net setSigType CLOCK
    return $net
}

# Build the trunk: a root at the spine's centre, a buffer halfway along
# each half of the spine, and a tap under the tiles' clock pins in each
# column
set clock_net [[$block findBTerm clk] getNet]
set sinks [lsearch -all -inline -not [$clock_net getITerms] NULL]
set centre [expr {([lindex $column_x 0] + [lindex $column_x end] + [[[lindex [tile_row south] end] getBBox] dx]) / 2}]
set root [clock_buffer clk_root $clock_net $centre $axis]
foreach side {west east} first {0 2} {
    set x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2 + $clock_offset}]
    set trunk [clock_buffer clk_trunk_$side $root $x $axis]
    foreach column [list $first [expr {$first + 1}]] {
        dict set taps $column [clock_buffer clk_tap_$column $trunk [expr {[lindex $column_x $column] + $clock_offset}] $axis]
        dict set trunks $column $trunk
    }
}

# Each column's writeback stage, with its drain buffers, takes a tap of its
# own at the centre of its registers and gates. The stage lies east of its
# tiles' clock pins, under their drain pins and across the RAM pair, and in
# the first column some 30 um east of the column's tap, which also clocks
# the west column's units: there the far end of the drain buffers' gated
# branches came 58 ps after the mean clock arrival at SS, over sign-off's
# bound of 5% of the period for port registers (runs/top_area.rst).
foreach column {0 1 2 3} {
    set xs {}
    foreach inst [$block getInsts] {
        if {[string match "u_wb_stage_$column.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend xs [lindex [$inst getLocation] 0]
        }
    }
    if {![llength $xs]} {
        error "cts: no register of writeback stage $column"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    dict set taps wb$column [clock_buffer clk_tap_wb_$column [dict get $trunks $column] $x $axis]
    puts [format "cts: writeback stage %d tap at %.1f um, the centre of its %d registers" $column [expr {double($x) / $dbu}] [llength $xs]]
}

# Move every sink to the tap of its column, the west column's to the first,
# and take the RAM clock gates off until the tree is built. A RAM gate is a
# clock gate whose output drives a RAM's clock pin.
proc ram_gate_pin {inst} {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        return ""
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}
#
# A register or gate of a column's writeback stage takes the stage's tap,
# one of a column's feeder the tap of that column, and one of the west
# column's units or of the output the first or the last tap, wherever
# placement put it; others take the tap of their place. A
# column's writeback stage spreads into the next column's stretch of the
# spine, and hung by place, its skid registers and its output registers
# took their clocks from two taps, some 50 ps apart at FF, which hold
# repair then made up with delay on the short path between them
# (runs/top_area.rst).
proc sink_column {inst x} {
    global column_x pitch
    set name [$inst getName]
    if {[regexp {^u_wb_stage_(\d)\.} $name -> column]} {
        return wb$column
    }
    if {[regexp {^u_feeder_(\d)\.} $name -> column]} {
        return $column
    }
    if {[regexp {^u_wb_out\.} $name]} {
        return 3
    }
    if {[regexp {^u_(?:link_in|ring_node|core_reset_sync|ring_reset_sync)\.} $name]} {
        return 0
    }
    return [expr {max(0, min(3, ($x - [lindex $column_x 0]) / $pitch))}]
}
set ram_gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set column [sink_column $inst $x]
    $iterm disconnect
    set ram_pin [ram_gate_pin $inst]
    if {$ram_pin ne ""} {
        lappend ram_gates [list $inst $ram_pin]
    } elseif {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_cell} {
        error "cts: [$inst getName]/[[$iterm getMTerm] getName] takes the clock without a gate"
    } else {
        $iterm connect [dict get $taps $column]
    }
}
detailed_placement
foreach name [concat clk_root clk_trunk_west clk_trunk_east [lmap column {0 1 2 3} {string cat clk_tap_ $column}] \
        [lmap column {0 1 2 3} {string cat clk_tap_wb_ $column}]] {
    set_dont_touch [get_cells $name]
}
puts "cts: trunk of [expr {3 + [dict size $taps]}] buffers, [llength $sinks] sinks on the taps, [llength $ram_gates] RAM clock gates held back"

# Build the tree below the taps in one pass over the whole clock network,
# so that the branches behind the clock gates are balanced against the free
# ones and each tile's clock pin is reached earlier by the insertion delay
# that its timing view gives. The trunk is kept as placed.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_trunk_cell {*}$::env(FLOW_CTS_OPTIONS)
file mkdir $results/reports
report_cts -out_file $results/reports/cts_tree.txt

# Clock each tile through a buffer of its own beside its clock pin, which
# delays the tiles' registers by about 20 ps at the slow corner. The scan
# enable into the tiles has the least setup slack of the paths across their
# edge, and the tiles' outputs have some 60 ps, so the offset moves slack
# from the one to the other.
#
# The tiles of the outer columns, which the scan enable reaches last from
# its port at the centre of the south edge, take a second buffer, about
# 13 ps more at the slow corner. That moves their clock gates' sampling of
# the enable as late, and the mean clock arrival of the whole unit, which
# flat timing counts its port budgets from, by about a quarter of it.
set tile_clock_cell BUFx6f_ASAP7_75t_L
foreach tile [concat [tile_row north] [tile_row south]] {
    set pin [$tile findITerm clk]
    set box [$pin getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double($axis) / $dbu}]
    set label clk_[$tile getName]
    insert_buffer -buffer_cell $tile_clock_cell -load_pins [list [$tile getName]/clk] -location [list $x $y] \
        -buffer_name $label -net_name ${label}_net
    set column [lsearch [concat [tile_row north] [tile_row south]] $tile]
    if {$column % 4 in $tile_clock_late_columns} {
        insert_buffer -buffer_cell $tile_clock_late_cell -load_pins [list [$tile getName]/clk] -location [list $x $y] \
            -buffer_name ${label}_late -net_name ${label}_late_net
    }
}
detailed_placement
foreach tile [concat [tile_row north] [tile_row south]] {
    foreach pin [[[$tile findITerm clk] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            [$pin getInst] setDoNotTouch 1
        }
    }
}

# Hang each RAM clock gate on the tap of its RAM's column, beside the RAM's
# clock pin, so that the RAM is clocked with its column's tile clock pins,
# ahead of the registers that drive its pins: the tiles' edge registers for
# a raw RAM, and the link input's registers for the plane RAMs, whose read
# enable and address are now registered. That holds the RAM's 50 ps at FF
# without buffers. The gate is sized to drive the 25 fF pin with a sharp
# edge.
set ram_gate_cell ICGx8DC_ASAP7_75t_L
set ram_gate_master [$db findMaster $ram_gate_cell]
foreach gate $ram_gates {
    lassign $gate inst pin
    set ram [$pin getInst]
    lassign [$ram getLocation] x y
    set column [expr {max(0, min(3, ($x - [lindex $column_x 0]) / $pitch))}]
    [$inst findITerm CLK] connect [dict get $taps $column]
    $inst swapMaster $ram_gate_master
    set box [$pin getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach gate $ram_gates {
    lassign $gate inst pin
    $inst setDoNotTouch 1
    [$pin getNet] setSigType CLOCK
    set_dont_touch [get_nets [[$pin getNet] getName]]
}
puts "cts: [llength $ram_gates] RAM clock gates ($ram_gate_cell) on the column taps"

# Constrain again with propagated clocks, so that the port budgets count
# from the built tree, on its estimated wires, at each corner from that
# corner's mean
set ::clock_tree_built 1
estimate_parasitics -placement
read_corner_constraints $sdc

# Rebuild the scan enable's distribution from its port: two roots at the
# spine's lower edge above the port, one for each half of the spine, and a
# buffer beside the tile pins of each column. The tiles' clock gates at the
# root of their trees take the enable about when the tile's clock pin does,
# so the tile asks for it some 60 ps before its clock pin at a sharp slew,
# and 95 ps at the 144 ps that one root driving the pins of a half directly
# left at the farthest. These are routed on M6 and M7 and kept out of
# repair. The port drives the two roots alone, since each load on its weak
# driver and 70 um of wire costs the tiles some 3 ps.
#
# The top's clock gates, clocked some 70 ps before the flops behind them,
# and the top's scan flops hang on two more buffers beside each column's
# tap, and repair builds their trees below. One root for all of them took
# ten buffers to the ring node in the south-west corner.
source flow/scan/enable_tree.tcl
set enable_root_cell BUFx24_ASAP7_75t_SL
set enable_tap_cell BUFx12f_ASAP7_75t_SL
set enable_branch_cell BUFx12_ASAP7_75t_SL
set enable_layers M6-M7
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
set port_box [$enable_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Take out the buffers that placement left on the enable
lassign [enable_cone $enable_net {}] cone leaves
foreach leaf $leaves {
    lassign $leaf pin parity
    if {$parity} {
        error "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] takes $scan_enable inverted"
    }
}
foreach inst $cone {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
set loads [lmap leaf $leaves {lindex $leaf 0}]
foreach pin $loads {
    $pin disconnect
}

# Build the roots, the taps and the branches of each column
set enable_y [expr {$spine_low + round($enable_root_height * $dbu)}]
lassign [pin_span [$db findMaster $tile_cell] $scan_enable] enable_low enable_high
set enable_offset [expr {round(($enable_low + $enable_high) / 2 * $dbu)}]
set enable_nets [list [$enable_net getName]]
foreach side {west east} columns {{0 1} {2 3}} {
    set root [add_buffer ${scan_enable}_tiles_$side $enable_root_cell $enable_net $port_x $enable_y]
    lappend enable_nets [$root getName]
    foreach column $columns {
        set x [expr {[lindex $column_x $column] + $enable_offset}]
        set tap [add_buffer ${scan_enable}_tap_$column $enable_tap_cell $root $x $axis]
        lappend enable_nets [$tap getName]
        dict set taps_of $column $tap
        dict set gates_of $column [add_buffer ${scan_enable}_gates_$column $enable_branch_cell $tap $x $axis]
        dict set flops_of $column [add_buffer ${scan_enable}_flops_$column $enable_branch_cell $tap $x $axis]
    }
}
hook_route_nets [get_nets $enable_nets] $enable_layers

# Hang each load on its column's tap, gates or flops
set counts {tiles 0 gates 0 flops 0}
foreach pin $loads {
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set column [expr {max(0, min(3, ($x - [lindex $column_x 0]) / $pitch))}]
    if {[[$inst getMaster] getName] eq $tile_cell} {
        set kind tiles
        $pin connect [dict get $taps_of $column]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set kind gates
        $pin connect [dict get $gates_of $column]
    } else {
        set kind flops
        $pin connect [dict get $flops_of $column]
    }
    dict incr counts $kind
}
detailed_placement
set_dont_touch [get_cells ${scan_enable}_t*]
set_dont_touch [get_nets $enable_nets]
puts "cts: $scan_enable reaches [dict get $counts tiles] tile pins, [dict get $counts gates] clock gates and\
    [dict get $counts flops] other pins through its column's tap, [llength $cone] buffers removed"

# Leave the scan ports' paths into the ring node out of setup repair. The
# bound on the crossing from clk counts them from the core clock's mean
# arrival, about 450 ps, which no layout meets, and repair stops short on
# every other path while they fail. They are reported again below.
in_each_mode {
    set_false_path -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
}

# Repair slew and load with a margin for the routes, then setup, then hold
# at both corners. Slew and load are not repaired again on the routes.
set limit_margin 15
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Buffer each input port that meets logic directly, as repair takes out a
# port buffer that gains no time, such as that of a reset whose synchronizer
# stands beside its pin. Keep every port's first buffer from now on.
set port_cell BUFx4f_ASAP7_75t_R
foreach port [get_ports -filter "direction == input" *] {
    set name [get_name $port]
    set net [[$block findBTerm $name] getNet]
    set bare 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        # Name the buffer without the port's brackets: an instance name with
        # them reads back from the SPEF as another name than the netlist's,
        # and the net's parasitics are then lost
        set base [regsub -all {[][]} $name _]
        insert_buffer -buffer_cell $port_cell -net $name -buffer_name ${base}_port -net_name ${base}_port_net
        puts "cts: buffered input port $name"
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            [$pin getInst] setDoNotTouch 1
        }
    }
}
detailed_placement

# Join the new cells to the supplies
connect_supplies

# Fail if the scan enable reaches its pins without a buffer tree. Repair may
# have rebuilt the nets, so the port's net is found again by name.
set tree_nets [list [[$block findBTerm $scan_enable] getNet]]
set levels 1
set widest 0
while {[llength $tree_nets] > 0} {
    incr levels
    set next {}
    foreach net $tree_nets {
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$pin getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend next [$out getNet]
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set tree_nets [lsearch -all -inline -not $next NULL]
}
puts "cts: $scan_enable reaches its pins through $levels levels, at most $widest loads a net"
set enable_fanout_limit 128
if {$levels < 3 || $widest > $enable_fanout_limit} {
    error "cts: $scan_enable has no buffer tree"
}

# Report timing with the tree at both corners, on the constraints alone
in_each_mode {
    unset_path_exceptions -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
}
estimate_parasitics -placement
report_check_types -scenes slow -max_delay -min_delay -digits 1 > $results/reports/cts_slow.txt
report_check_types -scenes fast -max_delay -min_delay -digits 1 > $results/reports/cts_fast.txt
report_tns -digits 1 >> $results/reports/cts_slow.txt
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
report_clock_latency -scenes slow -digits 1 > $results/reports/cts_latency_slow.txt
report_clock_latency -scenes fast -digits 1 > $results/reports/cts_latency_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $results/reports/cts_hold_paths.txt
report_design_area
foreach file {cts_slow cts_fast cts_skew cts_latency_slow cts_latency_fast} {
    puts [read [open $results/reports/$file.txt]]
}

# Save
write_db $results/cts.odb
write_def $results/cts.def
