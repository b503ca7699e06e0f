# Constraints read back on the hand-off netlist

foreach variable {CHECK_LIBS CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "sdc check: $variable is not set"
    }
}
foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        error "sdc check: $file is missing"
    }
}
set sdc $::env(CHECK_SDC)
set alone [expr {[info exists ::env(CHECK_ALONE)] && $::env(CHECK_ALONE)}]
if {$alone} {
    if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) eq ""} {
        error "sdc check: CHECK_CORNER is not set"
    }
    puts "sdc check: $sdc on $::env(CHECK_NETLIST) at $::env(CHECK_CORNER)"
} else {
    puts "sdc check: $sdc on $::env(CHECK_NETLIST)"
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Refuse a hand-off file that sources anything or calls a procedure of
# its own, since an integrator reads it with none of the project's files.
# Refuse one written at another corner than the one it is read at, since its
# port budgets count from that corner's reference register.
if {$alone} {
    set file [open $sdc]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {$number == 1} {
            if {![regexp {^# \S+ constraints at (\S+),} $line -> written]} {
                fail "line 1 names no corner: [string trim $line]"
            } elseif {$written ne $::env(CHECK_CORNER)} {
                fail "written at $written, read at $::env(CHECK_CORNER)"
            }
        }
        if {[regexp {^\s*(source|proc|package)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            fail "line $number needs a file or procedure of the project: [string trim $line]"
        }
    }
    close $file
}

# Read the hand-off netlist, then the constraints on the propagated clock
# trees, which must read without a warning or an error
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$status} {
    fail "read_sdc stopped: $message"
}
foreach line [split $report \n] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "read_sdc: [string trim $line]"
    }
}

# List the clocks, and write the constraints as this session holds them
set clocks [all_clocks]
if {[llength $clocks] == 0} {
    fail "no clock is defined"
}
foreach clock $clocks {
    puts "sdc check: clock [get_name $clock], period [get_property $clock period]"
}
write_sdc $::env(CHECK_OUT)

if {$failures > 0} {
    error "sdc check: $failures faults in $sdc"
}
puts "sdc check: $sdc read back into $::env(CHECK_OUT)"
