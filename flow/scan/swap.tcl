# Scan flop swap

# Each flop is rebuilt on its scan twin under its own name, with its clock,
# data and output nets kept and the scan enable joined to the port. The
# chains are wired by the stitch after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin ""
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}* [$master getName]]} {
            set flavour [string range [$master getName] [string length $plain] end]
            set twin [$db findMaster ${scan}$flavour]
            break
        }
    }
    if {$twin eq ""} {
        continue
    }

    # Note the nets on the plain flop's pins
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    # Replace the instance and reconnect by pin name
    set name [$inst getName]
    $inst rename ${name}.plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
