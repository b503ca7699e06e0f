# Extraction of a routed DEF with OpenROAD's extractor and the platform's
# rules, which sign-off extracts with too. The layout flow's own extractor
# read some register paths of the top 11 ps slower than sign-off, on the
# same layout and with the same timer (runs/top_area.rst).

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance: take the platform's
# values of its wire estimates (setRC.tcl), in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
