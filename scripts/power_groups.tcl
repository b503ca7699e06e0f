# Power of the whole unit by group

# Largest gap allowed between the groups' sum and the report's total
set sum_tolerance 0.005

# Energy of the RAMs' typical views per edge, as the unit check takes it
set ram_clock_edge_pj 1.345
set ram_pin_edge_pj 0.013

# Check the inputs
foreach variable {POWER_CORNER POWER_LIBS POWER_RAM_LIBS POWER_TOP_NETLIST POWER_TOP_SPEF POWER_TILE_NETLIST
        POWER_TILE_SPEF POWER_SDC POWER_PERIOD_NS POWER_ACTIVITY POWER_THREADS POWER_UNIT_LOG} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "power groups: $variable is not set"
    }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_RAM_LIBS) $::env(POWER_TOP_NETLIST) $::env(POWER_TOP_SPEF) \
        $::env(POWER_TILE_NETLIST) $::env(POWER_TILE_SPEF) $::env(POWER_SDC) $::env(POWER_UNIT_LOG)] {
    if {![file exists $file]} {
        error "power groups: $file is missing"
    }
}
set windows {}
foreach {window activity} $::env(POWER_ACTIVITY) {
    if {![file exists $activity]} {
        error "power groups: $activity is missing"
    }
    lappend windows $window
}
foreach window {full quarter idle} {
    if {$window ni $windows} {
        error "power groups: no $window window in POWER_ACTIVITY"
    }
}
sta::set_thread_count $::env(POWER_THREADS)

# Fail on a cell library of another corner. The RAMs have a typical view
# alone, so their rows are estimates at every corner.
set corner $::env(POWER_CORNER)
foreach lib $::env(POWER_LIBS) {
    if {![string match *_${corner}_* [file tail $lib]]} {
        error "power groups: $lib is not a library of corner $corner"
    }
}
puts "power groups: standard cells at $corner, RAM rows from their typical-only views as estimates"

# Read the cells at the corner, the RAMs' views and both netlists
suppress_msg 1212
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_RAM_LIBS)] {
    read_liberty $lib
}
puts "power groups: reading $::env(POWER_TILE_NETLIST) and $::env(POWER_TOP_NETLIST)"
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design zru
puts "power groups: [sta::network_leaf_instance_count] cells"

# Units of the top by instance name. The netlist is flat, but registers and
# clock gates keep their RTL path.
set units {
    link_input   {^u_link_in\.}
    feeders      {^u_feeder_\d+\.}
    writeback    {^u_wb_stage_\d+\.}
    output_stage {^u_wb_out\.}
    ring_node    {^u_ring_node\.}
    other        {^(g_credit\[\d+\]|u_core_reset_sync|u_ring_reset_sync|u_plane_ram_\d+|u_raw_ram_\d+)\.}
}

# Buffers that the layout adds, by the names that the flow gives them
set buffer_classes {
    hold_buffers   {^hold\d}
    repair_buffers {^(rebuffer|split|remap|max_length|load_slew)\d}
    port_buffers   {^(input|output)\d|_port\d*$}
    scan_buffers   {^scan_en_}
}

proc unit_of_name {name} {
    foreach {unit pattern} $::units {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

proc is_register {cell} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]
}

# Mark every cell that drives a clock net: walk back from each clock pin of a
# register, clock gate, RAM or tile through the cells that drive it
set clock_cells {}
set todo {}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {$reference eq "zru_tile"} {
        lappend todo [get_pins [get_full_name $cell]/clk]
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend todo $pin
        }
    }
}
while {[llength $todo] > 0} {
    set pin [lindex $todo end]
    set todo [lreplace $todo end end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![$driver is_leaf]} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $clock_cells $name]} {
            continue
        }
        dict set clock_cells $name 1
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set port [get_property $input lib_pin_name]
            if {![string match ICG* [get_property $cell ref_name]] || $port eq "CLK"} {
                lappend todo $input
            }
        }
    }
}

# Give logic without a unit name the unit of the named cells that it feeds,
# through further logic and buffers, taking the unit that most of them
# belong to. Logic that feeds only tiles, RAMs and ports, such as the
# inverters after the flops' inverted outputs, takes the unit that drives it.
set cone_memo {}
proc cone {cell direction} {
    global cone_memo
    set name [get_full_name $cell]
    if {[dict exists $cone_memo $direction $name]} {
        return [dict get $cone_memo $direction $name]
    }
    dict set cone_memo $direction $name {}
    set from [expr {$direction eq "forward" ? "output" : "input"}]
    set to [expr {$direction eq "forward" ? "input" : "output"}]
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == $from"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach next_pin [get_pins -quiet -of_objects $net -filter "direction == $to"] {
            if {![$next_pin is_leaf]} {
                continue
            }
            set next [get_cells -of_objects $next_pin]
            set unit [unit_of_name [get_full_name $next]]
            if {$unit ne ""} {
                dict incr found $unit
            } elseif {![regexp {^(zru_tile|fakeregfile_)} [get_property $next ref_name]]} {
                dict for {unit count} [cone $next $direction] {
                    dict incr found $unit $count
                }
            }
        }
    }
    dict set cone_memo $direction $name $found
    return $found
}

proc logic_unit {cell} {
    foreach direction {forward backward} {
        set best ""
        set most 0
        dict for {unit count} [cone $cell $direction] {
            if {$count > $most} {
                set best $unit
                set most $count
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return other
}

# Sort every cell into its group
set groups {}
set unplaced {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {$reference eq "zru_tile"} {
        dict lappend groups tiles {*}[get_cells $name/*]
        continue
    }
    if {$reference eq "fakeregfile_128x64"} {
        dict lappend groups plane_rams $cell
        continue
    }
    if {$reference eq "fakeregfile_64x64"} {
        dict lappend groups raw_rams $cell
        continue
    }
    if {[string match ICG* $reference] || [dict exists $clock_cells $name]} {
        dict lappend groups clock_tree $cell
        continue
    }
    set group ""
    foreach {class pattern} $buffer_classes {
        if {[regexp $pattern $name]} {
            set group $class
            break
        }
    }
    if {$group eq ""} {
        set unit [unit_of_name $name]
        if {$unit ne ""} {
            set group [expr {[is_register $cell] ? "${unit}_registers" : "${unit}_logic"}]
        } elseif {[string first . $name] < 0 && ![is_register $cell]} {
            set group "[logic_unit $cell]_logic"
        } else {
            lappend unplaced $name
            continue
        }
    }
    dict lappend groups $group $cell
}

# Fail on a group without cells, since a pattern then matches nothing
set group_order {plane_rams raw_rams clock_tree}
foreach unit [dict keys $units] {
    lappend group_order ${unit}_registers ${unit}_logic
}
lappend group_order {*}[dict keys $buffer_classes] tiles
set empty {}
foreach group $group_order {
    if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} {
        lappend empty $group
    }
}
foreach group [dict keys $groups] {
    if {$group ni $group_order} {
        error "power groups: group $group has no place in the table"
    }
}
foreach group $group_order {
    set count [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
    puts [format "power groups: %-22s %7d cells" $group $count]
}
if {[llength $unplaced] > 0} {
    puts "power groups: [llength $unplaced] cells fit no group, such as [lindex $unplaced 0]"
}
if {[llength $empty] > 0 || [llength $unplaced] > 0} {
    error "power groups: no cells in [join $empty {, }] and [llength $unplaced] cells without a group"
}
set cell_count 0
dict for {group cells} $groups {
    incr cell_count [llength $cells]
}
if {$cell_count != [sta::network_leaf_instance_count]} {
    error "power groups: the groups hold $cell_count cells, the netlist [sta::network_leaf_instance_count]"
}

# Constrain the clocks and read the wires, as the unit check does
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
puts "power groups: reading $::env(POWER_TOP_SPEF)"
read_spef $::env(POWER_TOP_SPEF)
puts "power groups: reading $::env(POWER_TILE_SPEF) into every tile"
foreach tile [get_cells -filter "ref_name == zru_tile" *] {
    read_spef -path [get_name $tile] $::env(POWER_TILE_SPEF)
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Sum internal, switching and leakage power of a list of leaf cells in mW
proc cells_power {cells} {
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach cell $cells {
        lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
        set internal [expr {$internal + 1e3 * $cell_internal}]
        set switching [expr {$switching + 1e3 * $cell_switching}]
        set leakage [expr {$leakage + 1e3 * $cell_leakage}]
    }
    return [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
}

proc print_row {window label count values} {
    lassign $values internal switching leakage total
    puts [format "power groups: %-8s %-24s %7s %10.4f %10.4f %10.4f %10.4f" $window $label $count $internal \
        $switching $leakage $total]
}

set labels {
    plane_reads           "plane RAM reads"
    plane_writes          "plane RAM writes"
    plane_leakage         "plane RAM leakage"
    raw_rams              "raw RAMs"
    clock_tree            "top clock tree"
    link_input_registers  "link input registers"
    link_input_logic      "link input logic"
    feeders_registers     "feeder registers"
    feeders_logic         "feeder logic"
    writeback_registers   "writeback registers"
    writeback_logic       "writeback logic"
    output_stage_registers "output stage registers"
    output_stage_logic    "output stage logic"
    ring_node_registers   "ring node registers"
    ring_node_logic       "ring node logic"
    other_registers       "other registers"
    other_logic           "other logic"
    hold_buffers          "hold buffers"
    repair_buffers        "repair buffers"
    port_buffers          "port buffers"
    scan_buffers          "scan enable buffers"
    tiles                 "tiles (8)"
}

# Print a sum against its reference and return 1 if they differ by more
# than the tolerance
proc compare {window measured label reference} {
    set gap [expr {$reference != 0 ? abs($measured - $reference) / abs($reference) : abs($measured)}]
    set verdict [expr {$gap > $::sum_tolerance ? "FAIL" : "ok  "}]
    puts [format "%s %s groups sum to %.4f mW, the %s is %.4f mW (%.3f%%)" $verdict $window $measured $label \
        $reference [expr {100 * $gap}]]
    return [expr {$gap > $::sum_tolerance}]
}

# Annotate each window as the unit check does, then price every group
set sums {}
set failures 0
foreach {window activity} $::env(POWER_ACTIVITY) {
    puts "power groups: $window activity from $activity"
    set file [open $activity]
    set nets 0
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            error "power groups: cannot read line of $activity: $line"
        }
        lassign $line name rate duty
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            continue
        }
        incr nets
        set net_pins [get_pins -quiet -of_objects $net]
        if {[llength $net_pins] > 0} {
            set_power_activity -pins $net_pins -activity $rate -duty $duty
        }
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && $name ni $clock_ports} {
            set_power_activity -input_ports $port -activity $rate -duty $duty
        }
    }
    close $file
    if {$nets == 0} {
        error "power groups: $activity matches no net"
    }

    with_output_to_variable table {report_power -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> - - - total]} {
        error "power groups: no total in\n$table"
    }
    set unit_total [expr {1e3 * $total}]

    # Split the plane RAMs' internal power between reads and writes by the
    # edges of rclk and ren_in against those of wclk and wen_in
    set reads {0.0 0.0 0.0 0.0}
    set writes {0.0 0.0 0.0 0.0}
    set plane_leakage {0.0 0.0 0.0 0.0}
    set read_edges 0.0
    set write_edges 0.0
    foreach ram [dict get $groups plane_rams] {
        set read_mw 0.0
        set write_mw 0.0
        foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
            set density [lindex [get_property $pin activity] 0]
            switch [get_property $pin lib_pin_name] {
                rclk {
                    set read_mw [expr {$read_mw + 1e-9 * $density * $ram_clock_edge_pj}]
                    set read_edges [expr {$read_edges + $density * $::env(POWER_PERIOD_NS) * 1e-9}]
                }
                ren_in {
                    set read_mw [expr {$read_mw + 1e-9 * $density * $ram_pin_edge_pj}]
                }
                wclk {
                    set write_mw [expr {$write_mw + 1e-9 * $density * $ram_clock_edge_pj}]
                    set write_edges [expr {$write_edges + $density * $::env(POWER_PERIOD_NS) * 1e-9}]
                }
                wen_in {
                    set write_mw [expr {$write_mw + 1e-9 * $density * $ram_pin_edge_pj}]
                }
            }
        }
        lassign [cells_power [list $ram]] internal switching leakage
        set share [expr {$read_mw + $write_mw > 0 ? $read_mw / ($read_mw + $write_mw) : 0.5}]
        lset reads 0 [expr {[lindex $reads 0] + $share * $internal}]
        lset reads 1 [expr {[lindex $reads 1] + $switching}]
        lset writes 0 [expr {[lindex $writes 0] + (1 - $share) * $internal}]
        lset plane_leakage 2 [expr {[lindex $plane_leakage 2] + $leakage}]
    }
    foreach name {reads writes plane_leakage} {
        set values [set $name]
        lset values 3 [expr {[lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]
        set $name $values
    }
    set plane_count [llength [dict get $groups plane_rams]]
    set rows [list plane_reads $plane_count $reads plane_writes $plane_count $writes \
        plane_leakage $plane_count $plane_leakage]
    foreach group [lrange $group_order 1 end] {
        set cells [dict get $groups $group]
        lappend rows $group [llength $cells] [cells_power $cells]
    }

    # Print the table, with the top's units summed over registers and logic
    puts "power groups: $window window, standard cells at $corner, RAM rows typical-only estimates"
    puts [format "power groups: %-8s %-24s %7s %10s %10s %10s %10s" $window group cells internal switching \
        leakage "total (mW)"]
    set sum {0.0 0.0 0.0 0.0}
    set cells_sum 0.0
    foreach {group count values} $rows {
        print_row $window [dict get $labels $group] $count $values
        puts [format "FIGURE power_groups_%s_%s_mw %.4f" $window $group [lindex $values 3]]
        foreach index {0 1 2 3} {
            lset sum $index [expr {[lindex $sum $index] + [lindex $values $index]}]
        }
        if {![regexp {^(plane_|raw_rams)} $group]} {
            set cells_sum [expr {$cells_sum + [lindex $values 3]}]
        }
    }
    print_row $window "sum of groups" "" $sum
    foreach unit [dict keys $units] {
        set unit_mw 0.0
        foreach {group count values} $rows {
            if {$group in [list ${unit}_registers ${unit}_logic]} {
                set unit_mw [expr {$unit_mw + [lindex $values 3]}]
            }
        }
        puts [format "FIGURE power_groups_%s_%s_mw %.4f" $window $unit $unit_mw]
    }
    puts [format "FIGURE power_groups_%s_plane_read_edges %.4f" $window $read_edges]
    puts [format "FIGURE power_groups_%s_plane_write_edges %.4f" $window $write_edges]

    # Hold the sum to the report's total
    set group_total [lindex $sum 3]
    dict set sums $window [list $group_total $cells_sum]
    set failures [expr {$failures + [compare $window $group_total "report's total" $unit_total]}]
}

# Hold the sums to the unit check's log, read last so that both checks
# can run side by side
set unit_figures {}
set unit_corner ""
set log [open $::env(POWER_UNIT_LOG)]
while {[gets $log line] >= 0} {
    if {[regexp {^FIGURE power_unit_(\w+)_(cells|unit)_total_mw (\S+)$} $line -> window part value]} {
        dict set unit_figures $window $part $value
    }
    regexp {^power: corner (\S+) for the standard cells} $line -> unit_corner
}
close $log
if {$unit_corner ne $corner} {
    error "power groups: $::env(POWER_UNIT_LOG) gives the standard cells at corner '$unit_corner', not $corner"
}
foreach window $windows {
    foreach part {cells unit} {
        if {![dict exists $unit_figures $window $part]} {
            error "power groups: $::env(POWER_UNIT_LOG) has no $part total for the $window window"
        }
    }
    lassign [dict get $sums $window] group_total cells_sum
    set failures [expr {$failures + [compare $window $group_total "unit check's total" \
        [dict get $unit_figures $window unit]]}]
    set failures [expr {$failures + [compare $window $cells_sum "unit check's standard cells" \
        [dict get $unit_figures $window cells]]}]
}

if {$failures > 0} {
    puts "power groups: $failures checks failed"
    exit 1
}
puts "power groups: every window adds up"
