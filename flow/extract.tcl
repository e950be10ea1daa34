# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of a written database, in a session of its own
# ----------------------------------------------------------------------

source flow/common.tcl

read_db $::env(DSCD_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(DSCD_EXTRACT_SPEF)
