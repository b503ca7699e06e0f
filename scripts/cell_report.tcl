# Cell counts of a netlist or a placed design

# Read the libraries and the design: a DEF in OpenROAD, a netlist in OpenSTA,
# which leaves a hardened block as a black box
if {[info exists ::env(REPORT_DEF)]} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
} else {
    suppress_msg 1212
}
foreach lib [concat $::env(SLOW_LIBS) $::env(REPORT_LIBS)] {
    read_liberty $lib
}
if {[info exists ::env(REPORT_DEF)]} {
    read_def $::env(REPORT_DEF)
    set source $::env(REPORT_DEF)
} else {
    read_verilog $::env(REPORT_NETLIST)
    link_design $::env(REPORT_TOP)
    set source $::env(REPORT_NETLIST)
}

# Sort every cell by kind and threshold flavour
array set count {cells 0 flops 0 gates 0 buffers 0 ties 0 taps 0 macros 0 blocks 0 slvt 0}
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match TAPCELL* $ref] || [string match FILLER* $ref] || [string match DECAP* $ref]} {
        incr count(taps)
        continue
    }
    set lib_cell [get_lib_cells -quiet */$ref]
    if {$lib_cell eq ""} {
        incr count(blocks)
        continue
    }
    if {$ref in $::env(REPORT_MACROS)} {
        incr count(macros)
        continue
    }
    incr count(cells)
    set area [expr {$area + [get_property [lindex $lib_cell 0] area]}]
    if {[string match *_SL $ref]} {
        incr count(slvt)
    }
    if {[regexp {^(DFF|SDF)} $ref]} {
        incr count(flops)
    } elseif {[regexp {^ICG} $ref]} {
        incr count(gates)
    } elseif {[regexp {^(BUF|HB)} $ref]} {
        incr count(buffers)
    } elseif {[regexp {^TIE} $ref]} {
        incr count(ties)
    }
}

# Print the summary
set logic [expr {$count(cells) - $count(buffers) - $count(ties)}]
puts "design $source"
puts [format "cells %d" $count(cells)]
puts [format "flops %d" $count(flops)]
puts [format "clock_gates %d" $count(gates)]
puts [format "logic_cells %d" $logic]
puts [format "buffers %d" $count(buffers)]
puts [format "area_um2 %.1f" $area]
puts [format "slvt_pct %.1f" [expr {100.0 * $count(slvt) / max($count(cells), 1)}]]
puts [format "macros %d" $count(macros)]
puts [format "black_boxes %d" $count(blocks)]
puts [format "physical_cells %d" $count(taps)]
