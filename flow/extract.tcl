source [file dirname [info script]]/common.tcl
set_thread_count $::env(STAGE_THREADS)
set stage_dir $::env(STAGE_DIR)
# The routed database is 6_route.odb unless a level names another.
set routed_db [expr {[info exists ::env(STAGE_ROUTED_DB)] ? $::env(STAGE_ROUTED_DB) : "6_route.odb"}]
read_db $stage_dir/$routed_db

# Extraction drops the router's patches from the database in memory, so the
# repair that follows reads the routed database again in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stage_dir/[expr {[info exists ::env(STAGE_EXTRACT_SPEF)] ? $::env(STAGE_EXTRACT_SPEF) : "6_eco_input.spef"}]
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "extraction wrote no parasitics"
}
