# Full-load power of one routed tile, cell by cell, for the comparison of
# release 1.4's tile with the reuse-check ECO's (scripts/power_tile_delta.py)
foreach variable {POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_DUMP} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "power dump: $variable is not set"
    }
}
foreach file [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
    if {![file exists $file]} {
        error "power dump: $file is missing"
    }
}
suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design zru_tile
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# The same annotation as scripts/power_figures.tcl
set file [open $::env(POWER_ACTIVITY)]
set nets 0
while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
        error "power dump: cannot read line of $::env(POWER_ACTIVITY): $line"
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
    if {$port ne "" && [get_property $port direction] eq "input" && $name ne "clk"} {
        set_power_activity -input_ports $port -activity $rate -duty $duty
    }
}
close $file
puts "power dump: activity on $nets nets"

with_output_to_variable table {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $table -> internal switching leakage total]} {
    error "power dump: no total in\n$table"
}
set out [open $::env(POWER_DUMP) w]
puts $out "total $total"
with_output_to_variable table {report_power -instances [get_cells *] -digits 9}
set cells 0
foreach line [split $table "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 5 || ![string is double -strict [lindex $words 3]]} {
        continue
    }
    lassign $words internal switching leakage cell_total name
    puts $out "$name [get_property [get_cells $name] ref_name] $internal $switching $leakage $cell_total"
    incr cells
}
close $out
if {$cells != [llength [get_cells *]]} {
    error "power dump: $cells cells read from the report, [llength [get_cells *]] in the netlist"
}
puts "power dump: $cells cells, total [format %.4f [expr {$total * 1e3}]] mW -> $::env(POWER_DUMP)"
