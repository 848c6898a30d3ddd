source [file dirname [info script]]/common.tcl
set_thread_count $::env(STAGE_THREADS)
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/6_route.odb

# Extraction drops the router's patches from the database in memory, so the
# repair that follows reads the routed database again in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $stage_dir/6_eco_input.spef
write_spef $stage_dir/6_eco_input.spef
if {![file exists $stage_dir/6_eco_input.spef]} {
  error "extraction wrote no parasitics"
}
