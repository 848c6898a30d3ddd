source [file dirname [info script]]/common.tcl
set tile_dir $::env(TILE_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $tile_dir/1_synth.v
link_design moe_tile

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SCAN FLOPS
source [file dirname [info script]]/scan.tcl
scan_swap

# OUTLINE
# The core is square and sized so that the routed cells, the scan netlist
# grown by the route growth factor, fill the target utilization. Its side is a
# whole number of rows, which is also a whole number of sites (0.27 um =
# 5 x 0.054 um).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set row_height 0.27
set utilization [expr {$::env(TILE_UTILIZATION) / $::env(TILE_ROUTE_GROWTH)}]
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $row_height) * $row_height}]
set margin [expr {2 * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]
puts [format "cell area %.1f um2, core %.2f um, die %.2f um, utilization %.3f" \
  $cell_area $core_side $die_side [expr {$cell_area / ($core_side * $core_side)}]]

odb::dbDoubleProperty_create $block scan_netlist_area_um2 $cell_area

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# UNIT AREAS
# Regions are sized from the area that each unit has in the netlist. Names are
# matched without the escapes that the database keeps before brackets.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc unit_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / ($dbu * $dbu)}]
}

set weight_area [unit_area u_weights.*]
set chain_area  [unit_area u_chain.*]
set drain_area  [unit_area u_drain.*]
set tree_area   [unit_area g_tree*]
set acc_area    [unit_area u_accumulator.*]

# REGION GEOMETRY
# A region is filled to the region density. The 10% left over runs between the
# regions and takes the ungrouped cells and the buffers that repair adds.
set region_density [expr {$utilization / 0.9}]
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_side}]
set y1 [expr {$margin + $core_side}]
set gap 1.0

set weight_height [expr {$weight_area / ($core_side * $region_density)}]
set weight_bottom [expr {$y1 - $weight_height}]
set main_top      [expr {$weight_bottom - $gap}]
set main_height   [expr {$main_top - $y0}]

set chain_width [expr {$chain_area / ($main_height * $region_density)}]
set drain_width [expr {$drain_area / ($main_height * $region_density)}]
set tree_width  [expr {$tree_area / 2 / ($main_height * $region_density)}]
set acc_width   [expr {$acc_area / 2 / ($main_height * $region_density)}]

# Columns from west to east: accumulators, trees, drain, chain, trees,
# accumulators. The drain and chain pair is centred, and the slack is left
# between the trees and the accumulators.
set middle      [expr {($x0 + $x1) / 2}]
set drain_left  [expr {$middle - ($drain_width + $gap + $chain_width) / 2}]
set drain_right [expr {$drain_left + $drain_width}]
set chain_left  [expr {$drain_right + $gap}]
set chain_right [expr {$chain_left + $chain_width}]
set west_tree_right [expr {$drain_left - $gap}]
set west_tree_left  [expr {$west_tree_right - $tree_width}]
set east_tree_left  [expr {$chain_right + $gap}]
set east_tree_right [expr {$east_tree_left + $tree_width}]
if {$x0 + $acc_width + $gap > $west_tree_left || $east_tree_right + $gap > $x1 - $acc_width} {
  error "the unit columns do not fit across the core"
}

proc snap {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

proc add_region {name boxes insts} {
  if {![llength $insts]} {
    error "region $name has no instance"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [snap $left] [snap $bottom] [snap $right] [snap $top]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-12s %5d cells %s" $name [llength $insts] $boxes]
}

proc insts_matching {expression} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Trees of the lower rows go west of the chain and the others east.
set trees [insts_matching {^g_tree\[}]
set tree_rows {}
foreach inst $trees {
  regexp {^g_tree\[([0-9]+)\]} [plain_name $inst] -> row
  dict set tree_rows $inst $row
}
set tree_count [llength [lsort -unique [dict values $tree_rows]]]
set west_trees {}
set east_trees {}
dict for {inst row} $tree_rows {
  if {$row < $tree_count / 2} {
    lappend west_trees $inst
  } else {
    lappend east_trees $inst
  }
}

# PLACEMENT REGIONS
# The global placer keeps ungrouped cells out of every region. The accumulators
# and result buffer are left ungrouped, so they fill the two outer columns and
# the placer picks each cell's side by the row that it serves.
add_region weights [list [list $x0 $weight_bottom $x1 $y1]] [insts_matching {^u_weights\.}]
add_region drain [list [list $drain_left $y0 $drain_right $main_top]] [insts_matching {^u_drain\.}]
add_region chain [list [list $chain_left $y0 $chain_right $main_top]] [insts_matching {^u_chain\.}]
add_region trees_west [list [list $west_tree_left $y0 $west_tree_right $main_top]] $west_trees
add_region trees_east [list [list $east_tree_left $y0 $east_tree_right $main_top]] $east_trees

# PIN ORDER
# Bus bits run from bit 0 upward, and each group starts with its handshake.
proc ports_of {prefix fields} {
  set names {}
  foreach field $fields {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq "${prefix}_$field"} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${prefix}_$field\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set track_offset {M4 0.012 M5 0.012 M6 0.016}
set track_pitch  {M4 0.048 M5 0.048 M6 0.064}
set pin_width    {M4 0.024 M5 0.024 M6 0.032}
set pin_depth    0.3

# EAST AND WEST PINS
# place_pin reports every pin that it moves inward onto the boundary, which is all of them.
suppress_message PPL 70

# Each west pin and its east partner share a layer and a track, so that chain
# and drain nets cross the channel straight. The pins sit beside the main
# columns, the chain group above the drain group.
set west [concat [ports_of act_in {valid ready tag data}] [ports_of drain_out {valid ready tag data}]]
set east {}
foreach name $west {
  regsub {^act_in_} $name act_out_ partner
  regsub {^drain_out_} $partner drain_in_ partner
  lappend east $partner
}
set edge_layers $::env(TILE_EDGE_LAYERS)
set spacing [expr {($main_top - $y0) / [llength $west]}]
foreach west_pin $west east_pin $east index [lsearch -all $west *] {
  set layer [lindex $edge_layers [expr {$index % [llength $edge_layers]}]]
  set y [on_track [expr {$main_top - ($index + 0.5) * $spacing}] \
           [dict get $track_offset $layer] [dict get $track_pitch $layer]]
  set size [list $pin_depth [dict get $pin_width $layer]]
  place_pin -pin_name $west_pin -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name $east_pin -layer $layer -location [list $die_side $y] -pin_size $size -force_to_die_boundary
}

# NORTH PINS
# The weight request and stream pins are spread over the middle 60% of the
# north edge, above the weight store.
set north [concat [ports_of wgt_req {valid ready expert chunks passes}] [ports_of wgt {valid ready data}]]
set north_layer $::env(TILE_NORTH_LAYER)
set north_left [expr {0.2 * $die_side}]
set spacing [expr {0.6 * $die_side / [llength $north]}]
foreach name $north index [lsearch -all $north *] {
  set x [on_track [expr {$north_left + ($index + 0.5) * $spacing}] \
           [dict get $track_offset $north_layer] [dict get $track_pitch $north_layer]]
  place_pin -pin_name $name -layer $north_layer -location [list $x $die_side] \
    -pin_size [list [dict get $pin_width $north_layer] $pin_depth] -force_to_die_boundary
}

# SOUTH PINS
# clk is at the middle of the south edge, with reset and test pins west of it
# and the tile index and scan outputs east of it, 10 tracks apart.
set south_layer $::env(TILE_SOUTH_LAYER)
set south_pitch [expr {10 * [dict get $track_pitch $south_layer]}]
set south_west [lreverse [concat [ports_of rst {n}] [ports_of scan {en in}]]]
set south_east [concat [ports_of tile {id}] [ports_of scan {out}]]
set clock_x [on_track [expr {$die_side / 2}] [dict get $track_offset $south_layer] [dict get $track_pitch $south_layer]]
set south_size [list [dict get $pin_width $south_layer] $pin_depth]
place_pin -pin_name clk -layer $south_layer -location [list $clock_x 0] -pin_size $south_size -force_to_die_boundary
foreach name $south_west index [lsearch -all $south_west *] {
  place_pin -pin_name $name -layer $south_layer -location [list [expr {$clock_x - ($index + 1) * $south_pitch}] 0] \
    -pin_size $south_size -force_to_die_boundary
}
foreach name $south_east index [lsearch -all $south_east *] {
  place_pin -pin_name $name -layer $south_layer -location [list [expr {$clock_x + ($index + 1) * $south_pitch}] 0] \
    -pin_size $south_size -force_to_die_boundary
}

set placed [expr {2 * [llength $west] + [llength $north] + 1 + [llength $south_west] + [llength $south_east]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "$placed of $ports pins placed"
}

write_db $tile_dir/2_floorplan.odb
