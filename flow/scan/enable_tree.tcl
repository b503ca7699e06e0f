# Scan enable tree by location

# Collect the buffers and inverters (clock inverters too) below a net,
# except those named in keep, and the pins that they reach, with the number
# of inversions on the way
proc enable_cone {net keep} {
    set cells {}
    set leaves {}
    set todo [list [list $net 0]]
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] net parity
        set todo [lrange $todo 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[$inst getName] in $keep} {
                continue
            }
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend cells $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend todo [list $output [expr {$parity ^ [regexp {^(CK)?INV} $master]}]]
                }
            } else {
                lappend leaves [list $pin $parity]
            }
        }
    }
    return [list $cells $leaves]
}

# Split pins into groups of at most size, cutting the longer side of their
# bounding box at the median, and return {centre_x centre_y pins} for each
proc enable_groups {pins size} {
    set points {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend points [list $x $y $pin]
    }
    set groups {}
    set todo [list $points]
    while {[llength $todo] > 0} {
        set points [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[llength $points] <= $size} {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set count [llength $points]
            lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lmap point $points {lindex $point 2}]]
            continue
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -integer -index $axis $points]
        set half [expr {[llength $sorted] / 2}]
        lappend todo [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}

# Replace the buffers below a port's net with a tree built level by level
# from the loads: each group of loads gets a buffer at its centre, and the
# buffers are grouped again until one root beside the port drives them.
# Buffers named in keep and what they drive stay as they are.
proc enable_tree {port_name root_cell level_cells fanout keep} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    lassign [enable_cone $port_net $keep] cells leaves
    foreach leaf $leaves {
        lassign $leaf pin parity
        if {$parity} {
            error "enable tree: [[$pin getInst] getName]/[[$pin getMTerm] getName] takes $port_name inverted"
        }
    }
    set loads [lmap leaf $leaves {lindex $leaf 0}]
    foreach inst $cells {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    foreach pin $loads {
        $pin disconnect
    }

    # Group the loads, then the buffers, level by level
    set level 0
    set count 0
    set pins $loads
    while {1} {
        set cell [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]
        set inputs {}
        foreach group [enable_groups $pins $fanout] {
            lassign $group x y members
            set name ${port_name}_tree_${level}_$count
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm Y] connect $net
            foreach pin $members {
                $pin connect $net
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend inputs [$inst findITerm A]
            incr count
        }
        incr level
        if {[llength $inputs] <= $fanout} {
            break
        }
        set pins $inputs
    }

    # Drive the top level from a root beside the port
    set box [$port getBBox]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] ${port_name}_tree_root]
    set net [odb::dbNet_create $block ${port_name}_tree_root_net]
    [$root findITerm Y] connect $net
    [$root findITerm A] connect $port_net
    foreach pin $inputs {
        $pin connect $net
    }
    set core [$block getCoreArea]
    $root setLocation [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}] \
        [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    $root setPlacementStatus PLACED

    # Keep repair from resizing the tree or buffering it again
    foreach inst [$block getInsts] {
        if {[string match ${port_name}_tree_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
    }
    puts "enable tree: $port_name reaches [llength $loads] pins through $level levels of $count buffers and a root, [llength $cells] buffers removed"
}
