# Flat timing of the top with its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
puts "flat: $mode mode at $corner"

# Take the hand-off constraints of this corner alone, because each corner's
# file counts the port budgets from that corner's reference register
set sdc $::env(FLAT_SDC)
if {![file exists $sdc]} {
    error "flat: $sdc is missing, so the $mode mode has no constraints at $corner"
}
set file [open $sdc]
set header [gets $file]
close $file
if {![regexp {^# \S+ constraints at (\S+),} $header -> written]} {
    error "flat: the first line of $sdc names no corner"
}
if {$written ne $corner} {
    error "flat: $sdc was written at $written, not at $corner"
}
puts "flat: constraints of $corner from $sdc"

# Read the cells and RAMs of one corner alone
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the top with the tile's own netlist in every tile instance
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design zru
set tiles [get_cells -filter "ref_name == zru_tile" *]
if {[llength $tiles] == 0} {
    error "flat: no tile instance in the top's netlist"
}
puts "flat: [llength [get_cells -hierarchical *]] cells, [llength $tiles] tiles"

# Read the extracted wires of the top and of each tile in its place
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constrain the mode with the top's hand-off constraints of this corner.
# They count the port budgets from the register that the top's own timing
# at this corner takes for the mean clock arrival of its registers, as
# sign-off and the top's Liberty view do. The project's constraints read
# here would take the mean over the tiles' registers too, a reference about
# 15 ps later, and so time another budget than the one the unit is handed
# off with.
read_sdc $sdc

# The tiles' own multicycle path, the reuse check's two-cycle compare, as the
# tile's functional constraints give it
if {$mode eq "func"} {
    foreach tile $tiles {
        current_instance [get_name $tile]
        set operands [get_cells {u_reuse_check.check_store* u_reuse_check.check_slot* e1_record_* u_slot_store.*}]
        set_multicycle_path -setup 2 -from $operands -to [get_cells u_reuse_check.mismatch*]
        set_multicycle_path -hold 1 -from $operands -to [get_cells u_reuse_check.mismatch*]
        current_instance
    }
}

# Fail on a loaded net that no parasitics reach. Drivers of nets without
# a load, such as unused RAM outputs and carry outputs, have no wire.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "flat: the parasitic annotation report could not be read"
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
puts "flat: $count drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
    error "flat: [llength $missing] loaded nets have no parasitics, such as [lindex $missing 0]"
}

# Fail on unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set unconstrained [utl::redirectStringEnd]
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count] && $count > 0} {
    error "flat: $count unconstrained endpoints"
}

# Report setup and hold by path group, and the worst paths
set report $::env(FLAT_REPORT)
set file [open $report.tmp w]
puts $file "Flat timing, $mode mode, $corner corner"
close $file
report_check_types -max_delay -min_delay -digits 1 >> $report.tmp
report_tns -digits 1 >> $report.tmp
report_tns -min -digits 1 >> $report.tmp
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report.tmp
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report.tmp

# Place each clock's port reference against the mean arrival of the top's
# own registers at this corner
proc clock_midpoint {clock pin} {
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list [expr {($early + $late) / 2 - $rise}] [expr {$early - $rise}]]
}

set references {}
set file [open $sdc]
foreach line [split [read $file] \n] {
    if {[regexp {get_clocks \{([^\}]+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $file

set tile_names [lmap tile $tiles {get_name $tile}]
set file [open $report.tmp a]
puts $file "\nPort references at $corner, against the mean clock arrival of the top's own registers"
dict for {clock pins} $references {
    set times {}
    foreach register [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $register]
        if {[lindex [split $name /] 0] in $tile_names} {
            continue
        }
        set cell [get_cells -of_objects $register]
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
        set arrival [clock_midpoint $clock $register]
        if {$arrival ne ""} {
            lappend times [lindex $arrival 0]
        }
    }
    if {[llength $times] == 0} {
        error "flat: no register of the top reports a $clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin [dict keys $pins] {
        set arrival [clock_midpoint $clock [get_pins $pin]]
        if {$arrival eq ""} {
            error "flat: the $clock arrival at the port reference $pin could not be read"
        }
        lassign $arrival middle early
        set offset [expr {round(($middle - $mean) * 10) / 10.0}]
        set line [format "%s ports count from %s: early %.1f ps, midpoint %.1f ps, %+.1f ps from the mean %.1f ps of %d registers" \
            $clock $pin $early $middle $offset $mean [llength $times]]
        puts "flat: $line"
        puts $file $line
    }
}
close $file

# Fail on a negative slack, or on a check that found no path
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup > 1 || $hold > 1} {
    error "flat: no timed path"
}
set setup [sta::time_sta_ui $setup]
set hold [sta::time_sta_ui $hold]
puts [format "flat: %s %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
set file [open $report.tmp]
puts [read $file]
close $file
if {$setup < 0 || $hold < 0} {
    error [format "flat: %s %s misses, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
file rename -force $report.tmp $report
