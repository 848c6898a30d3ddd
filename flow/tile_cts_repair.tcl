source [file dirname [info script]]/common.tcl
set_thread_count $::env(TILE_BACK_THREADS)
set tile_dir $::env(TILE_DIR)
set reports  $tile_dir/reports
read_db $tile_dir/5_1_tree.odb
set_dont_use $dont_use_cells

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TILE_SIGNAL_MIN)-$::env(TILE_MAX_LAYER) -clock $::env(TILE_SIGNAL_MIN)-$::env(TILE_MAX_LAYER)

# PROPAGATED CONSTRAINTS
# The port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# SHIFT PATHS
# scan_en is left free during repair, so that the SI paths of the stitched
# chains get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# SCAN CHAINS
# Four chains of equal length, each a loop over a quarter of the flops by x
# that starts and ends beside the scan pins on the south edge. They are
# stitched once the tree exists, so that flops of one leaf net follow each
# other and only the steps between leaf nets need hold buffers.
source [file dirname [info script]]/scan.tcl
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set band [expr {4 * [$site getHeight]}]
set chains {}
foreach loop [scan_loops [scan_flops] 4 $band] index {0 1 2 3} {
  lappend chains [list $index "scan_in\[$index\]" "scan_out\[$index\]" $loop]
}
scan_stitch $chains $tile_dir/scan_chains.json
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# CELL AREA
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# SETUP AT SS, HOLD AT FF
# Hold gets 5 ps beyond the SDC uncertainty, because hold inside a tile reads
# a few ps worse in flat timing at the top than in the tile alone.
set setup_margin $::env(TILE_SETUP_MARGIN)
set hold_margin  $::env(TILE_HOLD_MARGIN)
set area_before_repair [cell_area]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set area_before_hold [cell_area]
if {$::env(TILE_INPUT_HOLD_UNCERTAINTY) ne ""} {
  set stopped [repair_hold_two_pass $::env(TILE_INPUT_HOLD_UNCERTAINTY) $hold_margin -max_buffer_percent 8]
} elseif {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8} message]} {
  set stopped [list $message]
} else {
  set stopped {}
}
foreach message $stopped {
  puts "hold repair stopped: $message"
}
set area_after_hold [cell_area]

detailed_placement
optimize_mirroring
global_connect

set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}
set hold_share [expr {($area_after_hold - $area_before_hold) / $area_after_hold}]
if {$hold_share > 0.08} {
  lappend failures [format "hold buffers take %.1f%% of the cell area, more than 8%%" [expr {100 * $hold_share}]]
}

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner > $reports/5_cts_latency_$corner.rpt
  report_clock_skew -scenes $corner > $reports/5_cts_skew_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

set file [open $reports/5_cts_summary.rpt w]
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [expr {min([sta::worst_slack_cmd max], 0)}]]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "setup_worst_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "hold_worst_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "cell_area_um2 %.1f" $area_after_hold]
puts $file [format "repair_area_um2 %.1f" [expr {$area_after_hold - $area_before_repair}]]
puts $file [format "hold_area_um2 %.1f" [expr {$area_after_hold - $area_before_hold}]]
puts $file [format "hold_area_share %.3f" $hold_share]
close $file
puts [exec cat $reports/5_cts_summary.rpt]

if {[llength $failures]} {
  write_db $tile_dir/5_cts.failed.odb
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "clock tree checks failed"
}
write_db $tile_dir/5_cts.odb
