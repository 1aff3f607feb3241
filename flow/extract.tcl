# Extraction of a routed database

source flow/load.tcl
set stage $::env(EXTRACT_STAGE)
load_design $build/$stage.odb

# Extract with the kit's rules
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spefs $build/$stage
