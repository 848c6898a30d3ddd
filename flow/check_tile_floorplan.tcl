set tile_dir $::env(TILE_DIR)
set database [expr {[info exists ::env(TILE_CHECK_DB)] ? $::env(TILE_CHECK_DB) : "$tile_dir/4_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc property {type name} {
  set found [odb::db${type}Property_find [ord::get_db_block] $name]
  if {$found eq "NULL"} {
    return ""
  }
  return [$found getValue]
}

# UTILIZATION
# The scan netlist grown by the route growth factor must fill 58% of the core
# within half a point, which is what rounding the side to whole rows allows.
# Taps, port buffers and repair may add at most 7 points by the end of
# placement.
set target $::env(TILE_UTILIZATION)
set growth $::env(TILE_ROUTE_GROWTH)
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set scan_area [property Double scan_netlist_area_um2]
if {$scan_area eq ""} {
  verdict utilization 0 "the database holds no scan netlist area"
} else {
  set expected_utilization [expr {$scan_area * $growth / $core_area}]
  verdict utilization [expr {abs($expected_utilization - $target) <= 0.005}] \
    [format "scan netlist %.3f of the core, grown by %.4f to %.3f, target %.2f +/- 0.005" \
      [expr {$scan_area / $core_area}] $growth $expected_utilization $target]
}
set placed_area 0.0
set cells 0
set slvt 0
set plain_flops {}
set scan_flops 0
set loose_scan 0
set scan_enable [$block findNet scan_en]

# The net that feeds a pin through any chain of buffers.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDF* $name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set input [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $input eq "NULL" || [buffered_source $enable] ne $scan_enable} {
      incr loose_scan
    }
  }
}
set placed_utilization [expr {$placed_area / $core_area}]
verdict placed_utilization [expr {$placed_utilization <= $target + 0.07}] \
  [format "all cells %.3f of the core, at most %.2f" $placed_utilization [expr {$target + 0.07}]]

# SCAN
verdict scan_flops [expr {![llength $plain_flops] && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] others [lrange $plain_flops 0 4]"
verdict scan_pins [expr {$loose_scan == 0}] "$loose_scan scan flops with SE off scan_en or SI open"

# THRESHOLD VOLTAGES
set share [expr {double($slvt) / $cells}]
verdict slvt_share [expr {$share <= $::env(TILE_SLVT_MAX)}] \
  [format "%d of %d cells, %.3f, at most %.2f" $slvt $cells $share $::env(TILE_SLVT_MAX)]

# ROUTING LAYERS
set max_layer $::env(TILE_MAX_LAYER)
set max_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
verdict flow_top_layer [expr {$max_layer eq "M6" && [property String max_routing_layer] eq "M6"}] \
  "flow setting $max_layer, placement used [property String max_routing_layer]"
set high_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        incr high_shapes
      }
    }
  }
}
verdict grid_layers [expr {$high_shapes == 0}] "$high_shapes supply shapes above $max_layer"

# PINS
# Every pin is found by name and held to its edge and layers. Each west pin must
# share layer and centre line with its east partner.
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc edge_of {name} {
  foreach {pattern edge} {act_in_* west drain_out_* west act_out_* east drain_in_* east wgt_* north
                          clk south rst_n south scan_* south tile_id* south} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

set layers [dict create west $::env(TILE_EDGE_LAYERS) east $::env(TILE_EDGE_LAYERS) \
                        north $::env(TILE_NORTH_LAYER) south $::env(TILE_SOUTH_LAYER)]
set misplaced {}
set supply_pins {}
set shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_shape $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list $name [lindex $shape 0]]
    continue
  }
  set edge [edge_of $name]
  if {![llength $shape] || $edge eq ""} {
    lappend misplaced "$name (no shape or no edge)"
    continue
  }
  dict set shapes $name $shape
  lassign $shape layer left bottom right top
  switch $edge {
    west  { set on_edge [expr {$left == [$die xMin]}] }
    east  { set on_edge [expr {$right == [$die xMax]}] }
    north { set on_edge [expr {$top == [$die yMax]}] }
    south { set on_edge [expr {$bottom == [$die yMin]}] }
  }
  if {!$on_edge || $layer ni [dict get $layers $edge]} {
    lappend misplaced "$name ($layer, not on the $edge edge or its layers)"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

set unpaired {}
set pairs 0
dict for {name shape} $shapes {
  if {![regsub {^act_in_} $name act_out_ partner] && ![regsub {^drain_out_} $name drain_in_ partner]} continue
  incr pairs
  if {![dict exists $shapes $partner]} {
    lappend unpaired "$name (no $partner)"
    continue
  }
  lassign $shape layer left bottom right top
  lassign [dict get $shapes $partner] partner_layer partner_left partner_bottom partner_right partner_top
  if {$layer ne $partner_layer || $bottom != $partner_bottom || $top != $partner_top} {
    lappend unpaired "$name/$partner"
  }
}
verdict edge_offsets [expr {$pairs > 0 && ![llength $unpaired]}] \
  "$pairs west pins, [llength $unpaired] not opposite their partner [lrange $unpaired 0 3]"

set clock_shape [expr {[dict exists $shapes clk] ? [dict get $shapes clk] : {}}]
set clock_offset [expr {[llength $clock_shape] ? abs(([lindex $clock_shape 1] + [lindex $clock_shape 3]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu : 1e9}]
verdict clock_pin [expr {$clock_offset <= 0.5}] [format "clk %.3f um from the middle of the south edge" $clock_offset]

set wrong_supply [lsearch -all -inline -not -index 1 $supply_pins $::env(TILE_SUPPLY_LAYER)]
verdict supply_pins [expr {[llength $supply_pins] >= 2 && ![llength $wrong_supply]}] \
  "[llength $supply_pins] supply pins, [llength $wrong_supply] off $::env(TILE_SUPPLY_LAYER)"

if {$failures} {
  puts "check_tile_floorplan: $failures failed on $database"
  exit 1
}
puts "check_tile_floorplan: all passed on $database"
