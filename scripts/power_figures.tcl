# Power of the routed tile over the bench's windows

# Targets of the specification, as shares of full load at the slow corner
set idle_limit 0.15
set quarter_limit 0.40
set judged_corner SS

# Share of pins that must take their activity from the simulation
set pin_limit 95.0

# Read the libraries, the routed netlist and its parasitics
foreach variable {POWER_CORNER POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_PERIOD_NS POWER_ACTIVITY} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "power: $variable is not set"
    }
}
foreach file [concat $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC)] {
    if {![file exists $file]} {
        error "power: $file is missing"
    }
}

# Fail on a library of another corner, since the kit names each by its corner
set corner $::env(POWER_CORNER)
foreach lib $::env(POWER_LIBS) {
    if {![string match *_${corner}_* [file tail $lib]]} {
        error "power: $lib is not a library of corner $corner"
    }
}
puts "power: standard cells at $corner"
suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
puts "power: reading $::env(POWER_NETLIST)"
read_verilog $::env(POWER_NETLIST)
link_design zru_tile
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "power: reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)

# Count the leaf pins for the annotated share. The state pins of flops and
# clock gates, which Liberty declares internal, stand on no net.
set pin_count 0
set open_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    incr pin_count
    if {[$pin net] eq "NULL"} {
        incr open_pins
    }
}
puts "power: $pin_count pins, $open_pins of them on no net"

# Check that the simulated clock is the SDC's, since rates count per period
set clock_period [get_property [lindex [all_clocks] 0] period]
if {abs($clock_period - 1000.0 * $::env(POWER_PERIOD_NS)) > 0.5} {
    error "power: the SDC's clock period $clock_period ps differs from the simulated $::env(POWER_PERIOD_NS) ns"
}

# Figures of the judged corner keep the plain names, and others carry their
# corner
set prefix [expr {$corner eq $judged_corner ? "power" : "power_[string tolower $corner]"}]

# Give every pin of each simulated net the net's toggle rate and duty, and
# take the total. Each window must list the same nets, so that it replaces
# the whole annotation of the one before.
set figures {}
set window_nets -1
foreach {window activity} $::env(POWER_ACTIVITY) {
    if {![file exists $activity]} {
        error "power: $activity is missing"
    }
    puts "power: $window activity from $activity"
    set file [open $activity]
    set annotated {}
    set nets 0
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            error "power: cannot read line of $activity: $line"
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
            foreach pin $net_pins {
                dict set annotated [get_full_name $pin] 1
            }
        }
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && $name ne "clk"} {
            set_power_activity -input_ports $port -activity $rate -duty $duty
        }
    }
    close $file
    if {$window_nets >= 0 && $nets != $window_nets} {
        error "power: $window lists $nets nets, the window before $window_nets"
    }
    set window_nets $nets
    set share [expr {100.0 * [dict size $annotated] / $pin_count}]
    puts [format "power: %s activity on %d nets, %d of %d pins (%.1f%%)" $window $nets \
        [dict size $annotated] $pin_count $share]
    puts [format "FIGURE %s_%s_pins_pct %.1f" $prefix $window $share]
    if {$share < $pin_limit} {
        error [format "power: only %.1f%% of the pins have activity, %.0f%% needed" $share $pin_limit]
    }
    with_output_to_variable table {report_power -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> internal switching leakage total]} {
        error "power: no total in\n$table"
    }
    puts $table
    dict set figures $window [expr {$total * 1e3}]
    puts [format "power: %s window, standard cells at %s: %.4f mW, of which leakage %.4f mW" $window $corner \
        [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
    puts [format "FIGURE %s_%s_mw %.4f" $prefix $window [expr {$total * 1e3}]]
}

# Full load, which both ratios divide by
foreach window {full quarter idle} {
    if {![dict exists $figures $window]} {
        error "power: no $window window"
    }
}
set full [dict get $figures full]
if {$full <= 0} {
    error "power: full load gives $full mW"
}

# Judge the ratios at the slow corner only, where the limits stand, and
# report them at another corner for comparison
set failures 0
foreach {window limit} [list quarter $quarter_limit idle $idle_limit] {
    set ratio [expr {[dict get $figures $window] / $full}]
    puts [format "FIGURE %s_%s_pct %.1f" $prefix $window [expr {100 * $ratio}]]
    set line [format "%s power is %.1f%% of full load (%.4f mW), standard cells at %s" $window [expr {100 * $ratio}] \
        $full $corner]
    if {$corner ne $judged_corner} {
        puts [format "note %s, for comparison with the %.0f%% limit at %s" $line [expr {100 * $limit}] $judged_corner]
    } elseif {$ratio > $limit} {
        puts [format "FAIL %s, limit %.0f%%" $line [expr {100 * $limit}]]
        incr failures
    } else {
        puts [format "ok   %s, limit %.0f%%" $line [expr {100 * $limit}]]
    }
}
if {$failures > 0} {
    exit 1
}
if {$corner ne $judged_corner} {
    puts "power: ratios at $corner reported, not judged"
} else {
    puts "power: both ratios met at $corner"
}
