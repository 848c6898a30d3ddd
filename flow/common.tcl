set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags  {L R SL}
set_thread_count 4

# LEF
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# LIBERTY
source $platform/liberty_suppressions.tcl
# FLOW_CORNERS = "slow fast" loads both corners, for the stages that repair hold.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_tags {
    foreach stem [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_$stem
    }
  }
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the ICGs stay as the clock gate wrapper chose them.
# Each stage applies the list once its design is loaded.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ROW ORIENTATION
# A cell standing upside down in its row has its rails on the opposite
# supply. Such cells are turned in place. A cell mirrored left to right, such
# as a row's east end cap, keeps its rails and stays as it is. setOrient moves
# the origin by a row height, so the location is set again after it.
proc turn_to_rows {} {
  set block [ord::get_db_block]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set turned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $row_orient $y]} { continue }
    set orient [dict get $row_orient $y]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "[$inst getName] is placed [$inst getOrient] in a row of $orient"
    }
    set upright [expr {[$inst getOrient] in {R0 MY} ? "R0" : "MX"}]
    if {$upright ne $orient} {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      lappend turned $inst
      puts "turned [$inst getName] to $orient"
    }
  }
  return $turned
}

# INPUT HOLD MARGIN
# A port's budgets count from the register whose clock arrives nearest the
# mean, which the SDC picks again in each session. Between the global route
# and the extracted route that choice and its arrival at FF moved the hold
# slack of every input path by about 12 ps (runs/12), which a repair on
# estimated parasitics cannot see. The registers that an input port reaches
# through logic alone get a larger hold uncertainty on their clock pins
# while a stage repairs on estimates, and lose it before the stage reports.
proc input_registers {skip {depth 16}} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
    if {[$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
  }
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier]} {
    error "input_registers: logic from the inputs is deeper than $depth levels"
  }
  return [dict values $found]
}

# Sets the hold uncertainty on those registers' clock pins and returns the
# pins, for unset_input_hold_margin.
proc set_input_hold_margin {uncertainty skip} {
  set pins {}
  foreach inst [input_registers $skip] {
    if {[$inst findITerm CLK] eq "NULL"} {
      error "[$inst getName] has no CLK pin"
    }
    lappend pins [get_pins [$inst getName]/CLK]
  }
  if {![llength $pins]} {
    error "set_input_hold_margin: no register behind the inputs"
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "hold uncertainty $uncertainty ps on the clock pins of [llength $pins] registers behind the inputs"
  return $pins
}

proc unset_input_hold_margin {pins} {
  if {[llength $pins]} {
    unset_clock_uncertainty -hold $pins
  }
}

# Hold repair in two passes. In the first, the input registers' clock pins
# carry the larger uncertainty and their SI pins are left out of hold, so
# that the margin reaches the functional paths from the ports and not the
# chain steps through the same registers. The second repairs every path with
# the SDC's uncertainty. Returns the messages of passes that stopped early.
proc repair_hold_two_pass {uncertainty margin args} {
  set stopped {}
  set pins [set_input_hold_margin $uncertainty {clk cfg_clk scan_en}]
  set scan_inputs {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    set si [get_pins -quiet [get_full_name $inst]/SI]
    if {[llength $si]} { lappend scan_inputs $si }
  }
  if {[llength $scan_inputs]} {
    set_false_path -hold -to $scan_inputs
  }
  if {[catch {repair_timing -hold -hold_margin $margin {*}$args} message]} {
    lappend stopped "input pass: $message"
  }
  if {[llength $scan_inputs]} {
    unset_path_exceptions -hold -to $scan_inputs
  }
  unset_input_hold_margin $pins
  if {[catch {repair_timing -hold -hold_margin $margin {*}$args} message]} {
    lappend stopped "all paths: $message"
  }
  return $stopped
}
