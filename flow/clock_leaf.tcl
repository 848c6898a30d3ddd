# CLOCK LEAF SPLIT
# Sign-off holds every clock pin to a slew limit at the typical corner. After
# the repair stage four register clock pins of one leaf net read 61.96 ps
# against 60 ps there, on a leaf whose driver switched in 19.9 ps: the wire
# to its far sinks makes the slew (runs/14). Each leaf net whose slowest sink
# comes within the margin of the limit gets a second driver, a copy of its
# own driver fed from the same net, placed at the middle of the sinks that
# pass the split threshold, which it takes over. A copy rather than a buffer
# in series keeps those sinks' insertion delay near their neighbours'.
# Only the copies move in legalisation. The three nets of each split lose
# their wires and the router goes on from the repaired database.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/drt.tcl
set_thread_count $::env(STAGE_THREADS)
set stage_dir $::env(STAGE_DIR)
set reports  $stage_dir/reports
file mkdir $reports
read_db $stage_dir/6_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
set_routing_layers -signal $::env(STAGE_SIGNAL_LAYERS) -clock $::env(STAGE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(STAGE_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The repair stage's database, extracted in a session of its own, at the
# typical corner alone (FLOW_CORNERS = typical).
read_spef $stage_dir/6_leaf_input.spef
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
read_spef $stage_dir/6_leaf_input.spef

set limit_ps  $::env(STAGE_LEAF_LIMIT_PS)
set margin_ps $::env(STAGE_LEAF_MARGIN_PS)
set split_ps  $::env(STAGE_LEAF_SPLIT_PS)

proc pin_slew_ps {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# CLOCK PINS
# The clock pins of the registers and of the clock gates, grouped by net.
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  }
}
set unique [dict create]
foreach pin $clock_pins {
  dict set unique [get_full_name $pin] $pin
}
set by_net [dict create]
set worst_before 0.0
foreach name [lsort [dict keys $unique]] {
  set pin [dict get $unique $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { continue }
  set slew [pin_slew_ps $pin]
  set worst_before [expr {max($worst_before, $slew)}]
  dict lappend by_net [$net getName] [list $iterm $slew]
}

# SPLITS
global_route -start_incremental
set splits {}
set index 0
foreach net_name [lsort [dict keys $by_net]] {
  set sinks [dict get $by_net $net_name]
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, [lindex $sink 1])}]
  }
  if {$worst <= $limit_ps - $margin_ps} { continue }
  set net [$block findNet $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock net $net_name has no driving cell"
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "the driver [$driver_inst getName] of $net_name is not a buffer"
  }
  set upstream [[lindex $inputs 0] getNet]
  set moved {}
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm slew
    if {$slew > $split_ps} {
      lappend moved $iterm
      lassign [$iterm getAvgXY] ok px py
      incr x $px
      incr y $py
    }
  }
  set x [expr {$x / [llength $moved]}]
  set y [expr {$y / [llength $moved]}]

  set copy [odb::dbInst_create $block $master clk_leaf_copy_$index]
  set copy_net [odb::dbNet_create $block clk_leaf_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $upstream
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setOrient R0
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  foreach changed_net [list $upstream $net] {
    set wire [$changed_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "leaf: %s, %d sinks, worst %.2f ps; %d sinks over %.0f ps to %s of %s at (%.2f, %.2f)" \
    $net_name [llength $sinks] $worst [llength $moved] $split_ps [$copy getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend splits [list $net_name [llength $sinks] $worst [llength $moved] [$copy getName]]
  incr index
}

# NO LEAF NEAR THE LIMIT
# The database goes on unchanged.
if {![llength $splits]} {
  set file [open $reports/6_leaf_summary.rpt w]
  puts $file [format "clock_pin_slew_typical_before_ps %.2f" $worst_before]
  puts $file "splits 0"
  close $file
  puts [exec cat $reports/6_leaf_summary.rpt]
  write_db $stage_dir/6_leaf.odb
  exit
}

# Only the copies move in legalisation, to the nearest free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_leaf_copy_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
turn_to_rows
global_connect
if {[catch {check_placement -verbose} message]} {
  error "illegal placement after the split: $message"
}
global_route -end_incremental -congestion_report_file $reports/6_leaf_congestion.rpt

# The copies' new places, and the estimated slew at the split leaves' sinks.
estimate_parasitics -global_routing
set worst_split 0.0
foreach split $splits {
  lassign $split net_name count worst moved copy_name
  foreach name [list $net_name [string map {clk_leaf_copy_ clk_leaf_net_} $copy_name]] {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      set worst_split [expr {max($worst_split, [pin_slew_ps $pin])}]
    }
  }
  set copy [$block findInst $copy_name]
  lassign [$copy getLocation] cx cy
  puts [format "leaf: %s placed at (%.2f, %.2f)" $copy_name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}

# DETAILED ROUTE
set drt_start [clock seconds]
set access_pins [detailed_route_recovering 6 2 [list -output_drc $reports/6_leaf_drc.rpt -verbose 1]]
set drt_minutes [expr {([clock seconds] - $drt_start) / 60.0}]
global_connect

set failures {}
set markers 0
if {[file exists $reports/6_leaf_drc.rpt]} {
  set file [open $reports/6_leaf_drc.rpt r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
if {$markers} {
  lappend failures "$markers router violations, see $reports/6_leaf_drc.rpt"
}
if {![design_is_routed]} {
  lappend failures "some nets are not routed"
}
set antenna_nets [check_antennas -report_file $reports/6_leaf_antennas.rpt]
if {$antenna_nets} {
  lappend failures "$antenna_nets nets break the antenna rules"
}

set file [open $reports/6_leaf_summary.rpt w]
puts $file [format "clock_pin_slew_typical_before_ps %.2f" $worst_before]
foreach split $splits {
  lassign $split net_name count worst moved copy_name
  puts $file [format "split %s sinks %d worst_ps %.2f moved %d copy %s" $net_name $count $worst $moved $copy_name]
}
puts $file [format "split_sink_slew_estimated_ps %.2f" $worst_split]
puts $file "access_pins_cleared [llength $access_pins]"
puts $file "router_violations $markers"
puts $file "antenna_nets $antenna_nets"
puts $file [format "minutes %.1f" $drt_minutes]
close $file
puts [exec cat $reports/6_leaf_summary.rpt]

if {[llength $failures]} {
  write_db $stage_dir/6_leaf.failed.odb
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "clock leaf checks failed"
}
write_db $stage_dir/6_leaf.odb
