# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed database
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
read_db $level_dir/$stage.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$stage.spef
