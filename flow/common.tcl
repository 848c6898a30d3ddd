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
