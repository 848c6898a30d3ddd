source [file dirname [info script]]/common.tcl
set tile_dir $::env(TILE_DIR)
set reports  $tile_dir/reports
file mkdir $reports
read_db $tile_dir/3_pdn.odb
set_dont_use $dont_use_cells

# CONSTRAINTS
# Every unmatched name in the SDC reaches sta_warn with one of these message
# numbers, so they are collected while the SDC is read.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {$id in {349 361 363 365 366}} {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_reported $id $message
}
read_sdc $::env(TILE_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn

set failures {}
foreach message $unmatched {
  lappend failures "constraint matches nothing: $message"
}

with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup is not clean, see $reports/4_place_check_setup.rpt"
}
set file [open $reports/4_place_check_setup.rpt w]
puts $file $setup_report
close $file

# LAYERS AND PARASITICS
source $platform/setRC.tcl
set_routing_layers -signal $::env(TILE_SIGNAL_MIN)-$::env(TILE_MAX_LAYER) -clock $::env(TILE_SIGNAL_MIN)-$::env(TILE_MAX_LAYER)
odb::dbStringProperty_create [ord::get_db_block] max_routing_layer $::env(TILE_MAX_LAYER)

# PORT BUFFERS
# The case analysis on scan_en hides its net from buffering and repair. It is
# lifted until repair has buffered the SE and clock gate test pin fanout, and
# set again before timing.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# The SI tie net is replaced when the chains are stitched after the tree.
set_dont_touch [get_nets scan_tie_low]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TILE_PLACE_DENSITY)

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# SUPPLY CONNECTIONS
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/4_place_grid_$net.rpt} message] || !$message} {
    lappend failures "power grid check of $net failed: $message"
  }
}

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set core_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_count 0
set slvt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set file [open $reports/4_place_summary.rpt w]
puts $file [format "wns_ps %.1f" [sta::time_sta_ui [expr {min($worst, 0)}]]]
puts $file [format "tns_ps %.1f" [sta::time_sta_ui $total]]
puts $file [format "worst_slack_ps %.1f" [sta::time_sta_ui $worst]]
puts $file [format "cells %d" $cell_count]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilization %.3f" [expr {$cell_area / $core_area}]]
puts $file [format "slvt_share %.3f" [expr {double($slvt_count) / $cell_count}]]
close $file
puts [exec cat $reports/4_place_summary.rpt]
report_design_area

# A failed run keeps its database under another name, so make runs it again.
if {[llength $failures]} {
  write_db $tile_dir/4_place.failed.odb
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placement checks failed"
}
write_db $tile_dir/4_place.odb
