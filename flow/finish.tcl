source [file dirname [info script]]/common.tcl
set_thread_count $::env(STAGE_THREADS)
set stage_dir $::env(STAGE_DIR)
set design $::env(STAGE_DESIGN)
set reports  $stage_dir/reports
file mkdir $reports
if {[info exists ::env(MACRO_LIB_SS)]} {
  read_liberty -corner slow $::env(MACRO_LIB_SS)
  read_liberty -corner fast $::env(MACRO_LIB_FF)
}
# Finish reads the repair stage's database, or another one that is named.
set finish_input [expr {[info exists ::env(STAGE_FINISH_DB)] ? $::env(STAGE_FINISH_DB) : "6_eco.odb"}]
read_db $stage_dir/$finish_input

set failures {}

# FILL
# Only the plain fillers are placed. The decap cells carry M1 obstructions
# that can break spacing to wires that are already routed. Each gap is filled
# in the implant of its neighbours, so every flavour is offered.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement after fill: $message"
}

# FINAL DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/6_final.v

# GDS
# The KLayout technology names its LEFs relative to the DEF, so it is written
# into the build folder beside the DEF. Without that the stream loses its vias
# with only a warning.
set layout_tech $stage_dir/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $tech_lef {*}$cell_lefs {*}[expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : ""}] --reference-dir $stage_dir
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {[info exists ::env(MACRO_GDS)]} {
  lappend cell_gds {*}$::env(MACRO_GDS)
}
set gds_status [catch {
  exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$stage_dir/6_final.partial.gds \
    -rd tech_file=$layout_tech -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stage_dir/6_final_gds.log
} message]
set file [open $stage_dir/6_final_gds.log r]
set stream_errors [llength [regexp -all -inline -line {^\[?ERROR.*$} [read $file]]]
close $file
if {$gds_status || $stream_errors} {
  lappend failures "GDS merge failed ($stream_errors errors), see $stage_dir/6_final_gds.log"
}

# EXTRACTION
# One extraction serves both corners. The SPEF is read into each corner, then
# the SDC is read, and the SPEF again so that the port loads are annotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $stage_dir/6_final.spef
write_spef $stage_dir/6_final.spef
if {![file exists $stage_dir/6_final.spef]} {
  file rename -force $stage_dir/6_final.odb $stage_dir/6_final.failed.odb
  foreach failure [linsert $failures end "extraction wrote no parasitics"] {
    puts "FAIL: $failure"
  }
  error "final checks failed"
}
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}

# TIMING
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# SUMMARY
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set file [open $reports/6_final_summary.rpt w]
puts $file [format "setup_wns_ss_ps %.1f" [sta::time_sta_ui [expr {min([sta::worst_slack_scene $slow max], 0)}]]]
puts $file [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $file [format "setup_worst_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $file [format "hold_worst_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $file [format "hold_tns_ff_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
foreach corner $corners {
  report_clock_latency -scenes $corner > $reports/6_final_latency_$corner.rpt
  set latency_file [open $reports/6_final_latency_$corner.rpt r]
  set latency [read $latency_file]
  close $latency_file
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency -> least most skew]} {
    lappend failures "no clock latency reported at the $corner corner"
    continue
  }
  puts $file [format "insertion_%s_ps %s %.1f %s" $corner $least [mean_clock_arrival clk $corner] $most]
  puts $file "skew_${corner}_ps $skew"
}
close $file
puts [exec cat $reports/6_final_summary.rpt]
report_design_area

if {[llength $failures]} {
  file rename -force $stage_dir/6_final.odb $stage_dir/6_final.failed.odb
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "final checks failed"
}
file rename -force $stage_dir/6_final.partial.gds $stage_dir/6_final.gds
