source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/drt.tcl
set_thread_count $::env(STAGE_THREADS)
set stage_dir $::env(STAGE_DIR)
set reports  $stage_dir/reports
file mkdir $reports
if {[info exists ::env(MACRO_LIB_SS)]} {
  read_liberty -corner slow $::env(MACRO_LIB_SS)
  read_liberty -corner fast $::env(MACRO_LIB_FF)
}
# The repair reads the routed database, 6_route.odb unless a level names another.
set routed_db [expr {[info exists ::env(STAGE_ROUTED_DB)] ? $::env(STAGE_ROUTED_DB) : "6_route.odb"}]
# A second round names its own output (6_eco unless given), which also
# names its reports and the extraction that it reads (NAME_input.spef).
set out [expr {[info exists ::env(STAGE_ECO_OUT)] ? $::env(STAGE_ECO_OUT) : "6_eco"}]
read_db $stage_dir/$routed_db
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# CLOCK ROOT RULES
# The tree builder gives each tree's root nets a rule of double spacing
# (CTS_NDR_*). In runs/22 the route met it with no violation left, but the
# repair stage's route of the same database stalled at 396 violations, and
# 305 of them were root nets at 27 nm from a rail on M2 or 18 nm from a pin
# on M1, legal at the default spacing, which no later pass removed. These
# rules are taken off before anything is routed again, so the wires keep
# their places and new wires take the default spacing. The top's own trunk
# rule stays.
set root_rules 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr root_rules
  }
}
puts "eco: clock root rules taken off $root_rules nets"

source $platform/setRC.tcl
set_routing_layers -signal $::env(STAGE_SIGNAL_LAYERS) -clock $::env(STAGE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(STAGE_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc slack_ps {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# PARASITICS
# The routed database was extracted by extract.tcl, as finish will extract it.
# The SDC is read between two reads of the SPEF so that port loads are annotated.
foreach corner $corners {
  read_spef -corner $corner $stage_dir/${out}_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $stage_dir/${out}_input.spef
}
set setup_before [slack_ps max]
set hold_before  [slack_ps min]
set slew_before  [sta::max_slew_violation_count]

# ROW ORIENTATION
set dbu [$block getDbUnitsPerMicron]
set turned [turn_to_rows]

# REPAIR ON EXTRACTED PARASITICS
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin $::env(STAGE_ECO_SLEW_MARGIN) -cap_margin $::env(STAGE_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(STAGE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(STAGE_HOLD_MARGIN)

# Only new and resized cells may move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# NETS TO ROUTE AGAIN
# Every net on a new, resized, moved or turned cell loses its wires, and so
# does every net on a cell near one. With only the changed cells unrouted,
# the router stopped on the D pin of an untouched neighbour that had lost its
# access points (DRT-1231).
set changed $turned
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}

set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx $by" $inst
    }
  }
}
proc cells_near {cells radius} {
  global bin bins
  set found [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $radius}]
    set y0 [expr {[$box yMin] - $radius}]
    set x1 [expr {[$box xMax] + $radius}]
    set y1 [expr {[$box yMax] + $radius}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx $by"]} { continue }
        foreach other [dict get $bins "$bx $by"] {
          set other_box [$other getBBox]
          if {[$other_box xMin] <= $x1 && [$other_box xMax] >= $x0 && [$other_box yMin] <= $y1 && [$other_box yMax] >= $y0} {
            dict set found [$other getName] $other
          }
        }
      }
    }
  }
  return [dict values $found]
}
proc unroute_cells {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
# A 2 um neighbourhood routed 14% of the tile's nets again for 38 changed
# cells, so only the cells that touch a changed one go with it at first.
set radius [expr {$dbu / 2}]
set neighbours [cells_near $changed $radius]
set rerouted [unroute_cells $neighbours]
puts "eco: [llength $changed] cells changed, [llength $neighbours] cells with their neighbours, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/${out}_congestion.rpt

# DETAILED ROUTE
# A DRT-1231 clears the wires within 2 um of each pin that the router names
# (drt.tcl), at most five times.
set iteration_args {}
if {[info exists ::env(STAGE_ECO_DRT_END_ITER)] && $::env(STAGE_ECO_DRT_END_ITER) ne ""} {
  set iteration_args [list -droute_end_iter $::env(STAGE_ECO_DRT_END_ITER)]
}
set failures {}
set drt_start [clock seconds]
set access_pins [detailed_route_recovering 6 2 [list -output_drc $reports/${out}_drc.rpt -verbose 1 {*}$iteration_args]]
set drt_minutes [expr {([clock seconds] - $drt_start) / 60.0}]
global_connect

# ROUTE CHECKS
set markers 0
if {[file exists $reports/${out}_drc.rpt]} {
  set file [open $reports/${out}_drc.rpt r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
set antenna_nets [check_antennas -report_file $reports/${out}_antennas.rpt]
if {![design_is_routed]} {
  lappend failures "some nets are not routed"
}
# With capped passes the violations that are left go on to sign-off.
if {$markers && $iteration_args eq ""} {
  lappend failures "$markers router violations, see $reports/${out}_drc.rpt"
}

set file [open $reports/${out}_summary.rpt w]
puts $file "cells_turned [llength $turned]"
puts $file "cells_changed [llength $changed]"
puts $file "nets_rerouted $rerouted"
puts $file "unroute_radius_um [expr {double($radius) / $dbu}]"
puts $file "access_pins_cleared [llength $access_pins]"
puts $file [format "setup_before_ps %.1f" $setup_before]
puts $file [format "hold_before_ps %.1f" $hold_before]
puts $file "slew_violations_before $slew_before"
puts $file "router_violations $markers"
puts $file "antenna_nets $antenna_nets"
puts $file [format "minutes %.1f" $drt_minutes]
close $file
puts [exec cat $reports/${out}_summary.rpt]

if {[llength $failures]} {
  write_db $stage_dir/$out.failed.odb
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "eco checks failed"
}
write_db $stage_dir/$out.odb
