# Writes a copy of the tile whose cells fill one point more of its core than
# the limit, as a bad input on which the utilization check must fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [expr {$::env(CHECK_UTILIZATION_MAX) + 0.01}]

# AREAS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# EXTRA BUFFERS
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(($target * $core_area - $cell_area) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master overfill_$index
}
puts [format "added %d BUFx24 (%.1f um2) to %.1f um2 of cells in a %.1f um2 core" \
  $count [expr {$count * $buffer_area}] $cell_area $core_area]
write_db $::env(CHECK_OUT)
