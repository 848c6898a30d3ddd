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
# Chains 0 to 7 run through eight tiles each and leave the far east tile
# about 800 um from their scan outputs at the west edge. Each ends on the clk
# flop nearest its port's output buffer, which then leaves chain 8, so that
# the port is timed from a flop beside it rather than across the die.
set chains {}
set clk_flops {}
foreach flop [dict get $domains clk] {
  if {![string match *_sync.meta* [string map {\\ {}} [$flop getName]]]} {
    lappend clk_flops $flop
  }
}
set end_flops {}
for {set index 0} {$index < 8} {incr index} {
  set flop [scan_flop_near_port "scan_out\[$index\]" $clk_flops]
  set clk_flops [lsearch -all -inline -not -exact $clk_flops $flop]
  lappend end_flops $flop
  lappend chains [list $index "scan_in\[$index\]" "scan_out\[$index\]" [list $flop] 8]
}
set remaining {}
foreach flop [dict get $domains clk] {
  if {$flop ni $end_flops} { lappend remaining $flop }
}
dict set domains clk $remaining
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
# tile pin plus the tile's own mean insertion. The column's flops, gated ones
# included, hang from a branch root fed beside tap 0, the reset copies from
# one on the entry net. Buffers go in front of each root until the mean
# arrival of its flops is within half a buffer of that time.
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
set branch_roots {clk_column_root clk_reset_root}
proc branch_root {flop} {
  global branch_roots
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[$driver getName] in $branch_roots} { return [$driver getName] }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set branches [dict create]
foreach root $branch_roots { dict set branches $root {} }
set loose 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  set flop [[sta::sta_to_db_pin $pin] getInst]
  if {[scan_clock_root $flop] ne "clk"} continue
  set root [branch_root $flop]
  if {$root eq ""} {
    incr loose
  } else {
    dict lappend branches $root $pin
  }
}
set tile_latency $::env(TILE_INSERTION_PS)
set matching {}
lappend matching "clk flops off the two branches: $loose"
foreach root $branch_roots {
  set pins [dict get $branches $root]
  if {![llength $pins]} { error "no flop behind $root" }
  set name [string map {_root ""} $root]
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set target [expr {[mean_arrival $tile_clock_pins] + $tile_latency}]
    set mean [mean_arrival $pins]
    lappend matching [format "%s step %d: tile flops %.1f ps, %d flops %.1f ps" $name $step $target [llength $pins] $mean]
    if {$target - $mean < $::env(TOP_MATCH_STEP_PS) / 2} break
    lassign [[$block findInst $root] getLocation] root_x root_y
    insert_buffer -buffer_cell $::env(TOP_MATCH_CELL) -net [[[[$block findInst $root] findITerm A] getNet] getName] \
      -load_pins [get_pins $root/A] -location [list [um $root_x] [um $root_y]] \
      -buffer_name ${name}_delay_$step
  }
}

foreach line $matching { puts $line }
detailed_placement

# The port budgets count from a reference register that the SDC takes at the
# mean clock arrival when it is read. Read before matching, it took a column
# reset copy, which the matching then moved to 868 ps against about 750 ps at
# the column's flops, and every input lost 118 ps. Read a second time in the
# same session, it left hold at the ports 30 ns worse in total. So timing
# repair runs in a session of its own, which reads the SDC once.
write_db $build/5_2_match.odb
set file [open $reports/5_2_match.rpt w]
foreach line $matching { puts $file $line }
set arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_max_rise}]
puts $file [format "tile_pin_arrival_ss_ps %.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $file
