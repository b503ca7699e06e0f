# ASAP7 views for the layout

# Read technology and cells
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}

# Read the slow corner, macros last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
}

# Keep repair to cells that synthesis may use
set_dont_use $::env(DONT_USE)

# Apply the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Read constraints, failing on a name or an exception that matches nothing
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set unmatched {}
    foreach line [split [utl::teeStringEnd] \n] {
        if {[regexp {not found|does nothing} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched] > 0} {
        error "constraints: [llength $unmatched] lines of $file match nothing"
    }
}

# Join the supply pins of every cell, failing on one that stays open
proc connect_supplies {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        error "supplies: $unconnected supply pins are unconnected"
    }
    puts "supplies: every supply pin is connected"
}
