# Extraction of the routed database

source flow/load.tcl
load_design $build/5_3_droute.odb

# Extract with the kit's rules. They hold one process corner, so the same
# parasitics serve the slow and the fast timing corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    write_spef $build/5_3_droute_$corner.spef
}
