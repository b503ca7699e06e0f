# SLVT share of a netlist

# Target of the specification, as a share of the standard cells
set slvt_limit 32.0

# Count the cells by kind and flavour with the cell report
source scripts/cell_report.tcl
if {$count(cells) == 0} {
    puts "FAIL slvt: no standard cells in $source"
    exit 1
}

# Judge the share
set share [expr {100.0 * $count(slvt) / $count(cells)}]
puts [format "FIGURE slvt_pct %.1f (%d of %d cells) in %s" $share $count(slvt) $count(cells) $source]
if {$share > $slvt_limit} {
    puts [format "FAIL slvt: %.1f%% of the cells, limit %.0f%%" $share $slvt_limit]
    exit 1
}
puts [format "ok   slvt: %.1f%% of the cells, limit %.0f%%" $share $slvt_limit]
