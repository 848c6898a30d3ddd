source [file dirname [info script]]/common.tcl
set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)
set reports $build/reports

read_liberty -corner slow $::env(TILE_LIB_SS)
read_liberty -corner fast $::env(TILE_LIB_FF)
read_db $build/5_1_tree.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

proc um {dbu} { return [expr {$dbu / 1000.0}] }
set trunk_count 0
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    incr trunk_count
  }
}
set entry [$block findInst clk_trunk_1]
lassign [$entry getLocation] entry_x trunk_y

# PROPAGATED CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]

# SCAN CHAINS
# Chain 8 takes the top's clk flops and chain 9 its cfg_clk flops, each in
# bands from south to north, stitched once the tree exists. A synchronizer's
# first stage must not end a chain, because its D input comes from the other
# clock.
source [file dirname [info script]]/scan.tcl
set site [[lindex [$block getRows] 0] getSite]
set band [expr {4 * [$site getHeight]}]
set domains [dict create clk {} cfg_clk {}]
foreach flop [scan_flops] {
  set root [scan_clock_root $flop]
  if {![dict exists $domains $root]} {
    error "[$flop getName] is clocked from $root"
  }
  dict lappend domains $root $flop
}
set chains {}
foreach {index clock} {8 clk 9 cfg_clk} {
  set order [scan_serpentine [dict get $domains $clock] $band 1]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *_sync.meta* [string map {\\ {}} [[lindex $order $last] getName]]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains [list $index "scan_in\[$index\]" "scan_out\[$index\]" $order]
}
scan_stitch $chains $build/scan_chains.json
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# DELAY MATCHING
# The column's flops should see the clock when the tiles' flops do: at the
# tile pin plus the tile's own mean insertion. Buffers go in front of the
# branch buffers of the column and of the reset copies until the column's mean
# arrival is within half a buffer of that.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
# The tile pins are read at the outputs of the tap buffers that drive them,
# because the timer gives a macro's clock pin no clock arrival of its own.
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tile_clock_pins [get_pins [[$iterm getInst] getName]/Y]
    }
  }
}
source [file dirname [info script]]/scan.tcl
set column_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  if {[scan_clock_root [[sta::sta_to_db_pin $pin] getInst]] eq "clk"} {
    lappend column_clock_pins $pin
  }
}
set tile_latency $::env(TILE_INSERTION_PS)

# Repair may have buffered the entry net between the two branch roots, so the
# reset copies' root is joined to the column root's net before matching.
set column_root_net [[[$block findInst clk_column_root] findITerm A] getNet]
set reset_root_pin [[$block findInst clk_reset_root] findITerm A]
if {[$reset_root_pin getNet] ne $column_root_net} {
  $reset_root_pin disconnect
  $reset_root_pin connect $column_root_net
}
set matching {}
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $tile_clock_pins] + $tile_latency}]
  set column [mean_arrival $column_clock_pins]
  lappend matching [format "step %d: tile flops %.1f ps, column flops %.1f ps" $step $target $column]
  if {$target - $column < $::env(TOP_MATCH_STEP_PS) / 2} break
  insert_buffer -buffer_cell $::env(TOP_MATCH_CELL) -net [[[[$block findInst clk_column_root] findITerm A] getNet] getName] \
    -load_pins [get_pins {clk_column_root/A clk_reset_root/A}] -location [list [um $entry_x] [um $trunk_y]] \
    -buffer_name clk_column_delay_$step
}
foreach line $matching { puts $line }
detailed_placement

# SETUP AT SS, HOLD AT FF
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 8} message]} {
  puts "hold repair stopped: $message"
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
puts $file "trunk_buffers $trunk_count"
foreach line $matching { puts $file "match $line" }
set arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_max_rise}]
puts $file [format "tile_pin_arrival_ss_ps %.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $file
puts [exec cat $reports/5_cts_summary.rpt]

if {[llength $failures]} {
  write_db $build/5_cts.failed.odb
  foreach failure $failures { puts "FAIL: $failure" }
  error "clock tree checks failed"
}
write_db $build/5_cts.odb
