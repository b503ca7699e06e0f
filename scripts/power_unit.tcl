# Power of the whole unit over the bench's windows

# Targets of the specification, as shares of full load at the slow corner
set idle_limit 0.15
set quarter_limit 0.40
set judged_corner SS

# Energy that the RAMs' typical views charge per edge, with no condition on
# the enables: rclk and wclk, and every other input pin. The timer finds no
# energy on a bit of a bus pin (addresses, data, mask), because the views
# give it on the bus, so that part is estimated here and reported apart.
set ram_clock_edge_pj 1.345
set ram_pin_edge_pj 0.013

# Idle RAM power allowed above the RAMs' leakage, as a share of it. At the
# idle window's 600 cycles this is some five read or write cycles of one RAM.
set ram_idle_margin 0.02

# Share of leaf pins that must take their activity from the simulation, as
# in the tile's own check
set pin_limit 95.0

# Check the inputs
foreach variable {POWER_CORNER POWER_LIBS POWER_RAM_LIBS POWER_TOP_NETLIST POWER_TOP_SPEF POWER_TILE_NETLIST
        POWER_TILE_SPEF POWER_SDC POWER_PERIOD_NS POWER_ACTIVITY POWER_THREADS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "power: $variable is not set"
    }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_RAM_LIBS) $::env(POWER_TOP_NETLIST) $::env(POWER_TOP_SPEF) \
        $::env(POWER_TILE_NETLIST) $::env(POWER_TILE_SPEF) $::env(POWER_SDC)] {
    if {![file exists $file]} {
        error "power: $file is missing"
    }
}
foreach {window activity} $::env(POWER_ACTIVITY) {
    if {![file exists $activity]} {
        error "power: $activity is missing"
    }
}
sta::set_thread_count $::env(POWER_THREADS)

# Fail on a cell library of another corner, since the kit names each by its
# corner. The RAMs have a typical view alone, so their power is an estimate
# at every corner.
set corner $::env(POWER_CORNER)
foreach lib $::env(POWER_LIBS) {
    if {![string match *_${corner}_* [file tail $lib]]} {
        error "power: $lib is not a library of corner $corner"
    }
}
puts "power: corner $corner for the standard cells, typical-only views for the RAMs"
set prefix [expr {$corner eq $judged_corner ? "power_unit" : "power_unit_[string tolower $corner]"}]

# Read the cells at the corner, the RAMs' typical-only views and both netlists
suppress_msg 1212
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_RAM_LIBS)] {
    read_liberty $lib
}
puts "power: reading $::env(POWER_TILE_NETLIST) and $::env(POWER_TOP_NETLIST)"
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design zru
set tiles [get_cells -quiet -filter "ref_name == zru_tile" *]
set rams [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
if {[llength $tiles] == 0 || [llength $rams] == 0} {
    error "power: the top's netlist has [llength $tiles] tiles and [llength $rams] RAMs"
}
puts "power: [sta::network_leaf_instance_count] cells, [llength $tiles] tiles, [llength $rams] RAMs"

# Find the nets on the RAMs' clock pins, whose simulated rates are kept
set ram_clock_nets {}
foreach ram $rams {
    foreach port {rclk wclk} {
        set pin [get_pins -quiet [get_full_name $ram]/$port]
        set net [get_nets -quiet -of_objects $pin]
        if {$pin eq "" || $net eq ""} {
            error "power: RAM [get_full_name $ram] has no net on $port"
        }
        dict set ram_clock_nets [get_full_name $net] 1
    }
}
puts "power: [dict size $ram_clock_nets] nets on the RAMs' clock pins"

# Constrain the clocks, with the trees propagated
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Read the top's wires and each tile's in its place
puts "power: reading $::env(POWER_TOP_SPEF)"
read_spef $::env(POWER_TOP_SPEF)
puts "power: reading $::env(POWER_TILE_SPEF) into every tile"
foreach tile $tiles {
    read_spef -path [get_name $tile] $::env(POWER_TILE_SPEF)
}

# Fail on a loaded net that no parasitics reach. Drivers of nets without a
# load, such as unused RAM outputs and carry outputs, have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "power: the parasitic annotation report could not be read"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
puts "power: $count drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
    error "power: [llength $missing] loaded nets have no parasitics, such as [lindex $missing 0]"
}

# Count the leaf pins for the annotated share. The state pins of flops and
# clock gates, which Liberty declares internal, stand on no net.
set pin_count 0
set open_pins 0
foreach pin [get_pins -hierarchical *] {
    if {![$pin is_leaf] || [get_property $pin direction] eq "internal"} {
        continue
    }
    incr pin_count
    if {[$pin net] eq "NULL"} {
        incr open_pins
    }
}
puts "power: $pin_count leaf pins, $open_pins of them on no net"

# Check that the simulated clock is the fastest, since rates count per period
set clock [get_clocks clk]
set clock_period [get_property $clock period]
foreach other [all_clocks] {
    if {[get_property $other period] < $clock_period} {
        error "power: clock [get_name $other] is faster than clk, which the activity counts in"
    }
}
if {abs($clock_period - 1000.0 * $::env(POWER_PERIOD_NS)) > 0.5} {
    error "power: the SDC's clock period $clock_period ps differs from the simulated $::env(POWER_PERIOD_NS) ns"
}
set clock_ports {}
foreach other [all_clocks] {
    foreach source [get_property $other sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Sort the top's cells into classes for the breakdown. Clock buffers below
# a clock gate are gated, and the rest of the tree runs free.
proc clock_gate_output {pin} {
    global gated_from
    set name [get_full_name $pin]
    if {[dict exists $gated_from $name]} {
        return [dict get $gated_from $name]
    }
    set result 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set reference [get_property $cell ref_name]
            if {[string match ICG* $reference]} {
                set result 1
            } elseif {[string match {BUF*} $reference] || [string match {INV*} $reference]} {
                set result [clock_gate_output [get_pins -of_objects $cell -filter "direction == input"]]
            }
        }
    }
    dict set gated_from $name $result
    return $result
}

set gated_from {}
set classes {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {$reference eq "zru_tile"} {
        set class $name
    } elseif {[string match fakeregfile_* $reference]} {
        set class rams
    } elseif {[string match ICG* $reference]} {
        set class clock_gates
    } elseif {[regexp {^(clkbuf_|clk_root|clk_trunk_|clk_tap_|clk_u_tile_|clk_ram_)} $name]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set class [expr {[clock_gate_output $input] ? "gated_clock_tree" : "free_clock_tree"}]
    } elseif {[string match hold* $name]} {
        set class hold_buffers
    } elseif {[regexp {^u_wb_stage_\d+\.u_(north|south)_buffer\.} $name]} {
        set class drain_buffers
    } elseif {[regexp {^(u_wb_stage_|u_wb_out\.)} $name]} {
        set class writeback
    } elseif {[string match u_feeder_* $name]} {
        set class feeders
    } elseif {[regexp {^(u_link_in\.|g_credit)} $name]} {
        set class link_input
    } elseif {[regexp {^(u_ring_node\.|u_ring_reset_sync\.|u_core_reset_sync\.)} $name]} {
        set class ring_and_resets
    } elseif {[regexp {^(u_plane_ram_|u_raw_ram_)} $name]} {
        set class ram_wrappers
    } elseif {[regexp {^(rebuffer|load_slew|input|output|max_length|remap|scan_en_)} $name]} {
        set class repair_buffers
    } else {
        set class unnamed_logic
    }
    dict lappend classes $class $cell
}
set tile_names {}
foreach tile $tiles {
    lappend tile_names [get_name $tile]
}
set class_order [concat {free_clock_tree clock_gates gated_clock_tree hold_buffers feeders writeback drain_buffers
    link_input ring_and_resets ram_wrappers repair_buffers unnamed_logic} [lsort $tile_names] rams]
foreach class [dict keys $classes] {
    if {$class ni $class_order} {
        error "power: class $class has no place in the breakdown"
    }
}
foreach class $class_order {
    if {[dict exists $classes $class]} {
        set count 0
        foreach cell [dict get $classes $class] {
            incr count [expr {[$cell is_leaf] ? 1 : [llength [get_cells [get_full_name $cell]/*]]}]
        }
        puts [format "power: %-17s %6d cells" $class $count]
    }
}

# Sum the power of a set of cells as internal, switching and leakage in mW
proc cells_power {cells} {
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach cell $cells {
        foreach leaf [expr {[$cell is_leaf] ? [list $cell] : [get_cells [get_full_name $cell]/*]}] {
            lassign [sta::instance_power $leaf [sta::cmd_scene]] cell_internal cell_switching cell_leakage
            set internal [expr {$internal + 1e3 * $cell_internal}]
            set switching [expr {$switching + 1e3 * $cell_switching}]
            set leakage [expr {$leakage + 1e3 * $cell_leakage}]
        }
    }
    return [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
}

# Give every pin of each simulated net the net's toggle rate and duty, and
# take the totals. Each window must list the same nets, so that it replaces
# the whole annotation of the one before.
set figures {}
set ram_faults 0
set window_nets -1
foreach {window activity} $::env(POWER_ACTIVITY) {
    puts "power: $window activity from $activity"
    set file [open $activity]
    set annotated {}
    set simulated {}
    set nets 0
    set unmatched 0
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            error "power: cannot read line of $activity: $line"
        }
        lassign $line name rate duty
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            incr unmatched
            continue
        }
        incr nets
        if {[dict exists $ram_clock_nets [get_full_name $net]]} {
            dict set simulated [get_full_name $net] $rate
        }
        set net_pins [get_pins -quiet -of_objects $net]
        if {[llength $net_pins] > 0} {
            set_power_activity -pins $net_pins -activity $rate -duty $duty
            foreach pin $net_pins {
                if {[$pin is_leaf]} {
                    dict set annotated [get_full_name $pin] 1
                }
            }
        }
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && $name ni $clock_ports} {
            set_power_activity -input_ports $port -activity $rate -duty $duty
        }
    }
    close $file
    if {$window_nets >= 0 && $nets != $window_nets} {
        error "power: $window lists $nets nets, the window before $window_nets"
    }
    set window_nets $nets
    set share [expr {100.0 * [dict size $annotated] / $pin_count}]
    puts [format "power: %s activity on %d nets (%d names match no net), %d of %d leaf pins (%.1f%%)" $window \
        $nets $unmatched [dict size $annotated] $pin_count $share]
    puts [format "FIGURE %s_%s_pins_pct %.1f" $prefix $window $share]
    if {$share < $pin_limit} {
        error [format "power: only %.1f%% of the pins have activity, %.0f%% needed" $share $pin_limit]
    }

    # Report the whole unit, then take the RAMs apart from the cells
    with_output_to_variable table {report_power -digits 6}
    puts $table
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> internal switching leakage total]} {
        error "power: no total in\n$table"
    }
    if {![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> - - - macro_total]} {
        error "power: no macro line in\n$table"
    }
    lassign [cells_power $rams] ram_internal ram_switching ram_leakage ram_total
    if {abs($ram_total - 1e3 * $macro_total) > 1e-3 * abs($ram_total) + 1e-6} {
        error [format "power: the RAMs sum to %.4f mW, the report's macros to %.4f mW" $ram_total \
            [expr {1e3 * $macro_total}]]
    }
    set cell_internal [expr {1e3 * $internal - $ram_internal}]
    set cell_switching [expr {1e3 * $switching - $ram_switching}]
    set cell_leakage [expr {1e3 * $leakage - $ram_leakage}]
    set cell_total [expr {1e3 * $total - $ram_total}]
    puts [format "power: %-8s %-24s %10s %10s %10s %10s" $window part internal switching leakage "total (mW)"]
    puts [format "power: %-8s %-24s %10.4f %10.4f %10.4f %10.4f" $window "standard cells at $corner" $cell_internal \
        $cell_switching $cell_leakage $cell_total]
    puts [format "power: %-8s %-24s %10.4f %10.4f %10.4f %10.4f" $window "RAMs, typical estimate" $ram_internal \
        $ram_switching $ram_leakage $ram_total]
    foreach {part values} [list cells [list $cell_internal $cell_switching $cell_leakage $cell_total] \
            rams [list $ram_internal $ram_switching $ram_leakage $ram_total]] {
        foreach kind {internal switching leakage total} value $values {
            puts [format "FIGURE %s_%s_%s_%s_mw %.4f" $prefix $window $part $kind $value]
        }
    }
    foreach kind {internal switching leakage total} value [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
            [expr {1e3 * $leakage}] [expr {1e3 * $total}]] {
        puts [format "FIGURE %s_%s_unit_%s_mw %.4f" $prefix $window $kind $value]
    }
    dict set figures $window [list $cell_total $ram_total [expr {1e3 * $total}] $ram_leakage]

    # Hold every RAM to the activity of its own pins. Each clock pin must
    # carry the simulated rate of its net, which the timer takes only behind
    # a clock gate and replaces by two edges a cycle on a free clock, and the
    # RAM's internal power must equal its clock and enable edges times the
    # views' energies.
    puts [format "power: %-8s %-24s %8s %8s %9s %9s %9s %9s" $window RAM rclk wclk clocks enables timer \
        "buses (mW)"]
    set origins {}
    set bus_total 0.0
    foreach ram $rams {
        set edges {}
        set clock_mw 0.0
        set pin_mw 0.0
        set bus_mw 0.0
        foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
            lassign [get_property $pin activity] density - origin
            set per_cycle [expr {$density * $::env(POWER_PERIOD_NS) * 1e-9}]
            set port [get_property $pin lib_pin_name]
            if {$port in {rclk wclk}} {
                set net [get_full_name [get_nets -of_objects $pin]]
                if {![dict exists $simulated $net]} {
                    error "power: $window has no activity for $net on [get_full_name $pin]"
                }
                set rate [dict get $simulated $net]
                if {abs($per_cycle - $rate) > 0.01 + 0.01 * $rate} {
                    puts [format "FAIL %s %s takes %.4f edges a cycle (%s), the simulation %.4f" $window \
                        [get_full_name $pin] $per_cycle $origin $rate]
                    incr ram_faults
                }
                dict set edges $port $per_cycle
                dict incr origins $origin
                set clock_mw [expr {$clock_mw + 1e-9 * $density * $ram_clock_edge_pj}]
            } elseif {[string match {*\[*} $port]} {
                set bus_mw [expr {$bus_mw + 1e-9 * $density * $ram_pin_edge_pj}]
            } else {
                set pin_mw [expr {$pin_mw + 1e-9 * $density * $ram_pin_edge_pj}]
            }
        }
        lassign [sta::instance_power $ram [sta::cmd_scene]] timer_internal
        set timer_mw [expr {1e3 * $timer_internal}]
        set bus_total [expr {$bus_total + $bus_mw}]
        puts [format "power: %-8s %-24s %8.4f %8.4f %9.4f %9.4f %9.4f %9.4f" $window [get_full_name $ram] \
            [dict get $edges rclk] [dict get $edges wclk] $clock_mw $pin_mw $timer_mw $bus_mw]
        if {abs($timer_mw - $clock_mw - $pin_mw) > 0.005 * ($clock_mw + $pin_mw) + 1e-4} {
            puts [format "FAIL %s %s internal power is %.4f mW, its pins' edges give %.4f mW" $window \
                [get_full_name $ram] $timer_mw [expr {$clock_mw + $pin_mw}]]
            incr ram_faults
        }
    }
    puts "power: $window activity of the RAM clock pins by origin: $origins"
    puts [format "FIGURE %s_%s_rams_bus_pins_mw %.4f" $prefix $window $bus_total]

    # Break the power down by class of cell, failing if the classes miss
    # part of the total
    set classes_total 0.0
    foreach class $class_order {
        if {[dict exists $classes $class]} {
            lassign [cells_power [dict get $classes $class]] class_internal class_switching class_leakage class_total
            puts [format "power: %-8s %-17s %10.4f %10.4f %10.4f %10.4f" $window $class $class_internal \
                $class_switching $class_leakage $class_total]
            set classes_total [expr {$classes_total + $class_total}]
        }
    }
    if {abs($classes_total - 1e3 * $total) > 0.01 * 1e3 * $total} {
        error [format "power: the classes sum to %.4f mW, the report's total is %.4f mW" $classes_total \
            [expr {1e3 * $total}]]
    }
}

# Judge only the RAMs after a run of one window, which has no ratios
if {[dict size $figures] == 1} {
    if {$ram_faults > 0} {
        puts "power: $ram_faults checks failed"
        exit 1
    }
    puts "power: one window given, so no ratio is judged"
    exit 0
}

# Full load, which the ratios divide by
foreach window {full quarter idle} {
    if {![dict exists $figures $window]} {
        error "power: no $window window"
    }
}
lassign [dict get $figures full] cells_full - unit_full
if {$cells_full <= 0 || $unit_full <= 0} {
    error "power: full load gives $cells_full mW in the cells and $unit_full mW in all"
}
set failures $ram_faults

# Verdict on a ratio, which is judged at the slow corner only and noted for
# comparison at another
proc ratio_verdict {ratio limit miss} {
    if {$::corner ne $::judged_corner} {
        return note
    }
    return [expr {$ratio > $limit ? $miss : "ok  "}]
}

# Hold the standard cells to the specification's limits
foreach {window limit} [list quarter $quarter_limit idle $idle_limit] {
    set ratio [expr {[lindex [dict get $figures $window] 0] / $cells_full}]
    puts [format "FIGURE %s_%s_pct %.1f" $prefix $window [expr {100 * $ratio}]]
    set verdict [ratio_verdict $ratio $limit FAIL]
    puts [format "%s standard-cell %s power is %.1f%% of full load (%.4f mW), at %s, limit %.0f%% at %s" $verdict \
        $window [expr {100 * $ratio}] $cells_full $corner [expr {100 * $limit}] $judged_corner]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

# Hold the idle RAMs to their leakage
lassign [dict get $figures idle] - ram_idle - ram_leakage
puts [format "FIGURE %s_idle_rams_above_leakage_mw %.4f" $prefix [expr {$ram_idle - $ram_leakage}]]
if {$ram_idle > (1 + $ram_idle_margin) * $ram_leakage} {
    puts [format "FAIL idle RAM power is %.4f mW, above its leakage of %.4f mW by more than %.0f%%, %s" $ram_idle \
        $ram_leakage [expr {100 * $ram_idle_margin}] "typical-only estimates"]
    incr failures
} else {
    puts [format "ok   idle RAM power is %.4f mW, its leakage %.4f mW, typical-only estimates" $ram_idle $ram_leakage]
}

# Hold the whole unit at idle to the same 15%, since no RAM clock runs then.
# Report the unit's quarter share without judging it, and print a miss as
# open. The specification's limit is on the standard cells, and a record
# reads the plane table whatever its coverage unless its plane is forwarded,
# so the plane RAMs draw as much at quarter coverage as at full load.
foreach window {quarter idle} {
    set ratio [expr {[lindex [dict get $figures $window] 2] / $unit_full}]
    puts [format "FIGURE %s_%s_unit_pct %.1f" $prefix $window [expr {100 * $ratio}]]
}
set parts "standard cells at $corner, RAMs typical-only estimates"
set idle_ratio [expr {[lindex [dict get $figures idle] 2] / $unit_full}]
set verdict [ratio_verdict $idle_ratio $idle_limit FAIL]
puts [format "%s unit idle power with the RAMs is %.1f%% of full load (%.4f mW), %s, limit %.0f%% at %s" $verdict \
    [expr {100 * $idle_ratio}] $unit_full $parts [expr {100 * $idle_limit}] $judged_corner]
if {$verdict eq "FAIL"} {
    incr failures
}
set quarter_ratio [expr {[lindex [dict get $figures quarter] 2] / $unit_full}]
set verdict [ratio_verdict $quarter_ratio $quarter_limit open]
puts [format "%s unit quarter power with the RAMs is %.1f%% of full load (%.4f mW), %s, target %.0f%% at %s" \
    $verdict [expr {100 * $quarter_ratio}] $unit_full $parts [expr {100 * $quarter_limit}] $judged_corner]

if {$failures > 0} {
    puts "power: $failures checks failed"
    exit 1
}
if {$corner ne $judged_corner} {
    puts "power: RAM checks met, ratios at $corner reported, not judged"
} else {
    puts "power: every limit met at $corner"
}
