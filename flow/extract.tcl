source [file dirname [info script]]/common.tcl
set_thread_count $::env(STAGE_THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_input [expr {[info exists ::env(STAGE_ECO_INPUT)] ? $::env(STAGE_ECO_INPUT) : "6_route"}]
set eco_name  [expr {[info exists ::env(STAGE_ECO_NAME)] ? $::env(STAGE_ECO_NAME) : "6_eco"}]
read_db $stage_dir/$eco_input.odb

# Extraction drops the router's patches from the database in memory, so the
# repair that follows reads the routed database again in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $stage_dir/${eco_name}_input.spef
write_spef $stage_dir/${eco_name}_input.spef
if {![file exists $stage_dir/${eco_name}_input.spef]} {
  error "extraction wrote no parasitics"
}
