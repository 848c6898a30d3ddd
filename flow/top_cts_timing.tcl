source [file dirname [info script]]/common.tcl
set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)
set reports $build/reports

read_liberty -corner slow $::env(TILE_LIB_SS)
read_liberty -corner fast $::env(TILE_LIB_FF)
read_db $build/5_2_match.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# PROPAGATED CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SETUP AT SS, HOLD AT FF
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

# WEIGHT PORT HOLD MARGIN
# The input delay of the weight ports counts from the register at the mean
# clock arrival. In flat timing that mean takes in the tiles' flops, whose
# clock is about 30 ps earlier than the top's, and the paths from these
# ports into the tiles' weight registers missed hold by 33.6 ps at FF
# (runs/16, runs/18). While hold is repaired here their minimum input delay
# is set that much below 0, from the same reference register, and then set
# back, so later stages and sign-off read the SDC's own value.
set weight_margin $::env(TOP_WEIGHT_HOLD_MARGIN)
if {$weight_margin ne ""} {
  set mean_arrival [lindex [concat [info commands ::at_mean_arrival] [info commands ::sta::at_mean_arrival]] 0]
  if {$mean_arrival eq ""} { error "the SDC's at_mean_arrival is not defined" }
  set weight_ports [get_ports {wgt_valid[*] wgt_data[*]}]
  set weight_reference [$mean_arrival clk]
  set_input_delay {*}$weight_reference -min [expr {-$weight_margin}] $weight_ports
  puts "weight ports: [llength $weight_ports] ports at -$weight_margin ps minimum input delay from [get_full_name [lindex $weight_reference 3]]"
}
if {$::env(TOP_INPUT_HOLD_UNCERTAINTY) ne ""} {
  set stopped [repair_hold_two_pass $::env(TOP_INPUT_HOLD_UNCERTAINTY) $::env(TOP_HOLD_MARGIN) -max_buffer_percent 8]
} elseif {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 8} message]} {
  set stopped [list $message]
} else {
  set stopped {}
}
foreach message $stopped {
  puts "hold repair stopped: $message"
}
if {$weight_margin ne ""} {
  if {[$mean_arrival clk] ne $weight_reference} {
    error "the mean arrival register moved during hold repair, to [$mean_arrival clk]"
  }
  set_input_delay {*}$weight_reference -min 0 $weight_ports
}
detailed_placement
optimize_mirroring
global_connect

set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner > $reports/5_cts_latency_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

set file [open $reports/5_cts_summary.rpt w]
puts $file [format "setup_worst_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold_worst_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set trunk_count 0
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} { incr trunk_count }
}
puts $file "trunk_buffers $trunk_count"
set match [open $reports/5_2_match.rpt r]
while {[gets $match line] >= 0} {
  puts $file [expr {[string match tile_pin_arrival* $line] ? $line : "match $line"}]
}
close $match
close $file
puts [exec cat $reports/5_cts_summary.rpt]

if {[llength $failures]} {
  write_db $build/5_cts.failed.odb
  foreach failure $failures { puts "FAIL: $failure" }
  error "clock tree checks failed"
}
# TREE ROOT RULES
# The tree builder gives its root nets double spacing (CTS_NDR_*, 293 nets).
# With them the route stage's global route overflowed in the column and its
# extra passes stopped on GRT-0228, an edge usage of 65437. Without them the
# same database routed globally with no overflow in 4.4 minutes (runs/23).
# The top's trunk rule stays.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
  }
}
write_db $build/5_cts.odb
