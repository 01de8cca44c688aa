# Macro placement for two slices

# Both slices sit in the south arm, slice 0 at its west end under the ingress
# and slice 1 at its east end, each with its three register files in a row
# on the south edge. The arms are only about 44 um tall, so the rows keep to
# the edge and the engines spread beside and above them. The entry and
# bucket tables face each other across one pin channel (MY, then R0), and
# the tag store faces a channel of its own, so every pin edge looks into a
# channel that leads to the engine. Only R0 and MY are used, since the pins
# are on the macros' M4 left edge. The south pin span (0.3 W to 0.4 W) and
# the band under the inside corner stay free.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set channel 10.0

# macros by slice and table
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp {g_slice\\?\[(\d+)\\?\]\.u_slice\.u_(\w+)\.} [$inst getName] -> slice table]} {
    dict set macros $slice $table $inst
  }
}
if {[dict size $macros] != 2} {
  error "[dict size $macros] slices with register files, not 2"
}

# Places one slice's row from x, left to right, at height y: a list of
# tables and orientations, with a channel between neighbours.
proc place_row {tables x y order channel} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {table orientation} $order {
    set inst [dict get $tables $table]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $channel}]
  }
}

set master [[dict get $macros 0 tag_store] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set row_width [expr {3 * $macro_width + 2 * $channel}]

# the tag store on the side toward the middle of the arm
place_row [dict get $macros 0] $left $bottom {bucket_table MY entry_table R0 tag_store R0} $channel
place_row [dict get $macros 1] [expr {$right - $row_width}] $bottom {tag_store MY entry_table MY bucket_table R0} $channel
