# Hand-off constraints

set source $::env(SDC_SOURCE)
set output $::env(SDC_OUT)
set corner $::env(SDC_CORNER)

# Read the routed layout with the corner's libraries alone
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(SDC_DB)

# Take the clock arrivals from the extracted wires
if {![file exists $::env(SDC_SPEF)]} {
    error "views: $::env(SDC_SPEF) is missing"
}
read_spef $::env(SDC_SPEF)
set wires "the extracted wires of $::env(SDC_SPEF)"

# Resolve the mode's constraints on the propagated clock trees, so that the
# file needs none of the procedures that the project's own constraints
# source. The session holds one corner, so each port budget counts from the
# register nearest this corner's mean clock arrival, as sign-off's session
# for the corner does.
set ::clock_tree_built 1
read_sdc $source
set resolved $output.resolved
write_sdc $resolved

# Name the corner, the source and the clock arrivals above the constraints
set file [open $resolved]
set text [read $file]
close $file
file delete $resolved
set file [open $output w]
puts $file "# [file rootname [file tail $source]] constraints at $corner, resolved from $source"
puts $file "# on $::env(SDC_DB) with the $corner libraries and the clock arrivals of $wires"
puts -nonewline $file $text
close $file
puts "views: wrote $output at $corner with the clock arrivals of $wires"
