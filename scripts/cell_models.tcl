# Simulation models of the standard cells

# Build the logic of every cell from its Liberty function. Clock gates
# have no function there, so they are written below.
set output $::env(MODELS_OUT)
foreach lib $::env(MODELS_LIBS) {
    puts "models: reading $lib"
    yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $output

# Collect the clock gate cells of the same libraries
set gates {}
foreach lib $::env(MODELS_LIBS) {
    set stream [open "| zcat -f $lib"]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(ICG\w+)"?\s*\)} $line -> name]} {
            lappend gates $name
        }
    }
    close $stream
}
if {[llength $gates] == 0} {
    error "models: no clock gate cells in the libraries"
}

# Add a latch-based model for each clock gate, and empty ones for the
# physical-only cells
set file [open $output a]
foreach name [lsort -unique $gates] {
    puts $file "module $name (CLK, ENA, SE, GCLK);"
    puts $file "  input CLK, ENA, SE;"
    puts $file "  output GCLK;"
    puts $file "  reg enable;"
    puts $file "  always @(CLK or ENA or SE)"
    puts $file "    if (!CLK) enable <= ENA | SE;"
    puts $file "  assign GCLK = CLK & enable;"
    puts $file "endmodule"
}
foreach flavour {R L SL} {
    foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        puts $file "module ${cell}_ASAP7_75t_$flavour;"
        puts $file "endmodule"
    }
}
close $file
puts "models: [llength [lsort -unique $gates]] clock gates added, written to $output"
