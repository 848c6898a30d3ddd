# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour. SE is joined to
# scan_en and SI to one tie cell, until the chains are stitched by location.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
  }
  puts "scan swap: $swapped flops"
  if {$swapped == 0} {
    error "no DFFHQN flop found for the scan swap"
  }
}

# CLOCK ROOT OF A FLOP
# Follows the CLK net up through clock gates and buffers to the port.
proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] of [$flop getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "no clock input on [$driver getName] above [$flop getName]"
    }
    set net [$input getNet]
  }
  error "no clock port above [$flop getName]"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SERPENTINE ORDER
# Items {x y payload} are taken in bands of the given height, alternately
# west to east and east to west. With up set, the bands run south to north.
proc scan_band_order {items band up} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int($y) / $band}]
    if {!$up} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {int($x)}] $payload]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set bands {}
  foreach item $keyed {
    dict lappend bands [lindex $item 0] [lindex $item 2]
  }
  set ordered {}
  set index 0
  foreach row [lsort -integer [dict keys $bands]] {
    set members [dict get $bands $row]
    if {$index % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    incr index
  }
  return $ordered
}

# Flops that share a clock net follow each other, because the skew between
# clock nets is what the hold buffers of a chain pay for. The groups are
# ordered by their centres and each group by its own flops.
proc scan_serpentine {flops band up} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set items {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [scan_centre $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $members]
    lappend items [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set ordered {}
  foreach members [scan_band_order $items $band $up] {
    set flop_items [lmap flop $members {concat [scan_centre $flop] [list $flop]}]
    lappend ordered {*}[scan_band_order $flop_items $band $up]
  }
  return $ordered
}

# Balanced split by x, each part ordered north along its west half and back
# south along its east half, so that a chain starts and ends on the south.
proc scan_loops {flops count band} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [scan_centre $flop] 0] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set loops {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lmap item [lrange $keyed $first $last] {lindex $item 1}]
    set middle [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$middle - 1}]]
    set east [lrange $members $middle end]
    lappend loops [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]
  }
  return $loops
}

# STITCHING
# SI of each flop takes the QN net of the one before it. A chain's first SI
# takes the scan input port, and its last QN drives the scan output, in place
# of the tie that the netlist leaves on it.
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_drive_output {name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    scan_remove_dead_tie $old_net
    return
  }
  # The port keeps its net, which a new buffer drives in place of the tie,
  # because the timer does not follow a port moved to another net.
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $name]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return
  }
  error "scan output $name is driven by [expr {$driver eq "" ? "nothing" : [$driver getName]}], not a tie or a buffer"
}

# A tie cell left without a load after stitching is removed with its net.
proc scan_remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set inst [[lindex $iterms 0] getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} return
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# CHAIN END IN THE COLUMN
# A chain that runs through the tiles leaves the last one on a tile pin far
# from its scan output. The port's output buffer sits at the port, and the
# net into it is handed to the SI of a flop near the port, whose QN then
# drives the buffer, so the port is timed from that flop in every mode.
proc scan_end_on_flop {out_port flop} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $out_port"
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "$out_port is driven by [expr {$buffer eq "" ? "nothing" : [$buffer getName]}], not an output buffer"
  }
  set input [$buffer findITerm A]
  set chain_net [$input getNet]
  set si [$flop findITerm SI]
  set old_net [$si getNet]
  $si disconnect
  $si connect $chain_net
  scan_remove_dead_tie $old_net
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
  }
  $input disconnect
  $input connect [$qn getNet]
}

# The flop of the given list nearest to the port's output buffer.
proc scan_flop_near_port {out_port flops} {
  set block [ord::get_db_block]
  set buffer ""
  foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} {
    error "nothing drives $out_port"
  }
  lassign [scan_centre $buffer] port_x port_y
  set best ""
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop left for $out_port"
  }
  return $best
}

# A chain is {index in_port out_port flops}, stitched here from its input
# port, or {index in_port out_port flops tiles}, whose tiles' chains already
# run in series from the input port and which ends on its one flop here.
proc scan_stitch {chains json} {
  set tie_net [[ord::get_db_block] findNet scan_tie_low]
  if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
  }
  set file [open $json w]
  puts $file "{\"chains\": \["
  set chain_index 0
  foreach chain $chains {
    lassign $chain index in_port out_port flops tiles
    if {$tiles ne ""} {
      if {[llength $flops] != 1} {
        error "chain $index through the tiles takes one flop at its end, not [llength $flops]"
      }
      scan_end_on_flop $out_port [lindex $flops 0]
      set names [lmap flop $flops {format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$flop getName]]}]
      puts $file "  {\"index\": $index, \"in\": \"$in_port\", \"out\": \"$out_port\", \"tiles\": $tiles,"
      puts $file "   \"flops\": \[[join $names {, }]\]}[expr {[incr chain_index] < [llength $chains] ? "," : ""}]"
      puts "scan chain $index: $in_port through $tiles tiles to [[lindex $flops 0] getName] and $out_port"
      continue
    }
    set previous [scan_port_net $in_port]
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
      }
      set previous [$qn getNet]
    }
    scan_drive_output $out_port $previous
    set names [lmap flop $flops {format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$flop getName]]}]
    puts $file "  {\"index\": $index, \"in\": \"$in_port\", \"out\": \"$out_port\", \"length\": [llength $flops],"
    puts $file "   \"flops\": \[[join $names {, }]\]}[expr {[incr chain_index] < [llength $chains] ? "," : ""}]"
    puts "scan chain $index: $in_port to $out_port, [llength $flops] flops"
  }
  puts $file "\]}"
  close $file

  set block [ord::get_db_block]
  set tied 0
  foreach flop [scan_flops] {
    foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  if {$tied} {
    error "$tied SI pins are still tied low"
  }
  foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm L] getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
      } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}
