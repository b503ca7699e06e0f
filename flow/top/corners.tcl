# Corners of the top flow, each timed in a mode of its own

# Procedures for the requests that OpenROAD's commands cannot make
source $::env(FLOW_HOOKS)

# Time the slow and the fast corner each in a mode of its own, as sign-off
# times each corner in a session of its own: setup and hold at the slow
# corner in mode late, at the fast corner in mode early. The libraries of
# the fast corner are read first. Commands that set constraints act on the
# mode of commands, so the flow sets its own exceptions in each mode.
set corner_modes {slow late fast early}
proc define_corner_scenes {} {
    set_mode late
    define_scene slow -mode late -liberty [concat $::env(SLOW_LIBS) $::env(FLOW_MACRO_LIBS)]
    set_mode early
    define_scene fast -mode early -liberty [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)]
}

# Read the constraints into each corner's mode. Their port budgets count
# from the register nearest the mean clock arrival at that corner.
#
# Set each output budget that names a reference pin against its clock's
# edge instead, less the pin's late clock arrival for -max and its early
# one for -min, as sign-off's timer counts a reference pin, with no credit
# for the clock path that the pin shares with the launching register. The
# layout tool takes the early arrival for setup and the late one for hold,
# less that credit, and so read the output ports 56 ps under sign-off's
# setup slack at SS and 28 ps under its hold at FF (runs/top_area.rst).
proc read_corner_constraints {file} {
    global corner_modes
    rename ::set_output_delay ::set_output_delay_as_written
    proc ::set_output_delay {args} {
        output_delay_at_edge {*}$args
    }
    try {
        foreach {scene mode} $corner_modes {
            set ::budget_scene $scene
            utl::teeStringBegin
            read_sdc -mode $mode $file
            set unmatched {}
            foreach line [split [utl::teeStringEnd] \n] {
                if {[regexp {not found|does nothing} $line]} {
                    lappend unmatched $line
                }
            }
            if {[llength $unmatched] > 0} {
                error "constraints: [llength $unmatched] lines of $file match nothing in mode $mode"
            }
        }
    } finally {
        rename ::set_output_delay {}
        rename ::set_output_delay_as_written ::set_output_delay
        unset -nocomplain ::budget_scene
    }
}

# Set an output delay that names a reference pin against its clock's edge,
# shifted by the pin's clock arrival at the budget's scene
proc output_delay_at_edge {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [::set_output_delay_as_written {*}$args]
    }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set clock_at [lsearch -exact $args -clock]
    if {$clock_at < 0} {
        error "constraints: an output delay from [get_full_name $pin] names no clock"
    }
    set clock [lindex $args $clock_at+1]
    set arrival [pin_clock_arrival $pin $clock $::budget_scene]
    if {![llength $arrival]} {
        error "constraints: $clock has no arrival at [get_full_name $pin] at $::budget_scene"
    }
    lassign $arrival early late
    lassign [lrange $args end-1 end] delay ports
    set options [lrange $args 0 end-2]
    set sides {}
    foreach side {-max -min} {
        if {$side in $options} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
    foreach side $sides {
        set shift [expr {$side eq "-max" ? $late : $early}]
        ::set_output_delay_as_written {*}$options $side [expr {$delay - $shift}] $ports
    }
}

# Run a script in each corner's mode
proc in_each_mode {script} {
    global corner_modes
    foreach {scene mode} $corner_modes {
        set_mode $mode
        uplevel 1 $script
    }
}

# The words '-clock CLOCK -reference_pin PIN' for the register whose clock
# arrival at one scene lies nearest the clock's mean there, or '-clock CLOCK'
# before the tree. The registers are those that the mean counts: rising-edge
# registers, less macros and clock gates; each arrival is midway between
# early and late, as for the mean.
proc scene_reference {clock scene} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set mean [mean_clock_arrival $clock $scene]
    set ranked {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gates 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gates 1
            }
        }
        if {$gates} {
            continue
        }
        set arrival [pin_clock_arrival $pin $clock $scene]
        if {![llength $arrival]} {
            continue
        }
        lassign $arrival early late
        lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "scene_reference: $clock reaches no register at $scene"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
    lassign [pin_clock_arrival $pin $clock $scene] early late
    puts [format "constraints: %s budgets at %s from %s, %.1f from the mean of %.1f, early %.1f and late %.1f" \
        $clock $scene $name $off $mean $early $late]
    return [list -clock $clock -reference_pin $pin]
}

# Early and late arrival of a clock's rising edge at a pin at one scene,
# counted from the edge, or nothing where the edge does not reach it
proc pin_clock_arrival {pin clock scene} {
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Estimate wires from the extraction rules, so that timing on placed and
# globally routed wires foretells the extracted wires that sign-off times
hook_estimate_from_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Repair hold with the kit's delay cells among the buffers. The flow's
# dont-use list bars the smallest sizes, which crowd the pins, and with them
# the delay cells HB1xp67 to HB4xp67. A string of BUFx2 then gave each hold
# buffer some 12 ps at the fast corner, where a delay cell gives up to
# 35 ps, so the inputs of the link input, which need some 40 ps, took five
# cells each (runs/top_area.rst). The delay cells are allowed for hold
# repair alone.
#
# Only ends that miss the margin are repaired. By default the repair also
# pads ends that meet it narrowly: on the global routes, 1,347 hold cells
# came for 3 ends that missed.
proc repair_hold {margin {options {}}} {
    global hold_cells
    unset_dont_use [get_lib_cells $hold_cells]
    hook_repair_hold_missed $margin $options
    set_dont_use [get_lib_cells $hold_cells]
}

# Extract the routed layout as sign-off does, with OpenROAD's extractor from
# a DEF of it, and time it on that. Writes the DEF unless it is given, and
# fails if the extraction fails.
proc extract_routed {name {def ""}} {
    global results
    if {$def eq ""} {
        set def $results/$name.def
        write_def $def
    }
    set log $results/logs/extract_$name.log
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$results/$name.spef \
            openroad -no_init -no_splash -exit flow/extract.tcl > $log 2>@1} message]} {
        error "extract: $name failed, see $log: $message"
    }
    if {![file exists $results/$name.spef]} {
        error "extract: $name wrote no SPEF, see $log"
    }
    read_spef $results/$name.spef
    puts "extract: $results/$name.spef by OpenROAD's extractor"
}
