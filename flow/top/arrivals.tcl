# Clock arrivals of the ECO's start: release 1.4's routed top, read from its
# DEF as the reuse stage reads it, on its extracted wires at the slow corner.
# Each register's arrival is midway between early and late, and the mean is
# over the clock's registers, as sign-off's port skew counts them (the
# helper that the constraints source). The reuse stage hangs each new
# register on a port path beside a register near that mean.

source flow/platform.tcl
source flow/top/settings.tcl

read_def $::env(FLOW_ECO_START)
set ::clock_tree_built 1
read_spef $::env(FLOW_ARRIVALS_SPEF)
read_constraints $sdc

set out [open $results/start_arrivals.txt w]
set count 0
foreach clock {clk ring_clk} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        error "arrivals: $clock has arrivals at [dict size $found] corners, one expected"
    }
    set pins [lindex [dict values $found] 0]
    set mean [::clock_arrival::mean $pins]
    puts $out [list mean $clock $mean]
    puts [format "arrivals: %s, mean %.1f ps over %d registers" $clock $mean [dict size $pins]]
    dict for {pin arrival} $pins {
        puts $out [list arrival $clock [get_full_name [get_cells -of_objects $pin]] $arrival]
        incr count
    }
}
close $out
if {$count == 0} {
    error "arrivals: no register has a clock arrival"
}
puts "arrivals: $count registers -> $results/start_arrivals.txt"
