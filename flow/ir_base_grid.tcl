# The final layout on its base grid alone, without the hot-spot straps and vias

# We rebuild the supply wiring of a copy of the final layout from pdn.tcl and
# bumps.tcl alone, the floorplan's own steps before hot_spots.tcl. Every shape
# of the rebuild must be in the final layout, so the rebuild is the final
# grid less exactly the shapes that the hot-spot step added. Those are listed
# in IR_BASE_REMOVED. A rebuild that differs anywhere else (pdn.tcl edited
# after the layout, say) is refused.

set layout_only 1
source [file join [file dirname [info script]] power_setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply shapes of both rails as keys {rail kind name x0 y0 x1 y1}: a wire
# has its layer and shape type, a via its name, a pin its layer.
proc supply_shapes {block} {
  set shapes [dict create]
  foreach rail {VDD VSS} {
    foreach wire [[$block findNet $rail] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set key [list $rail via [$via getName]]
        } else {
          set key [list $rail [[$shape getTechLayer] getName] [$shape getWireShapeType]]
        }
        dict set shapes [concat $key [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      }
    }
    foreach bpin [[$block findBTerm $rail] getBPins] {
      foreach box [$bpin getBoxes] {
        dict set shapes [list $rail pin [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  return $shapes
}

set final [supply_shapes $block]

# base grid and bumps from scratch
# The bump pins go too, because the grid generator trims the M8 and M9
# straps around pins that it finds, and at the floorplan there were none.
foreach rail {VDD VSS} {
  foreach wire [[$block findNet $rail] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bpin [[$block findBTerm $rail] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
source [file join [file dirname [info script]] pdn.tcl]
pdngen -dont_add_pins
source [file join [file dirname [info script]] bumps.tcl]
set base [supply_shapes $block]

# compare
set foreign {}
dict for {key value} $base {
  if {![dict exists $final $key]} {
    lappend foreign $key
  }
}
if {[llength $foreign] > 0} {
  puts "Base grid: [llength $foreign] shapes of the rebuilt grid are not in the final layout, first [lindex $foreign 0]"
  error "the base grid does not match the final layout"
}

set stream [open $::env(IR_BASE_REMOVED) w]
puts $stream "rail,kind,name,x0_um,y0_um,x1_um,y1_um"
set counts [dict create]
dict for {key value} $final {
  if {[dict exists $base $key]} {
    continue
  }
  lassign $key rail kind name x0 y0 x1 y1
  puts $stream [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $rail $kind $name \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  if {$kind eq "via"} {
    dict incr counts "$rail vias [regsub {_.*} $name {}]"
  } else {
    dict incr counts "$rail $kind $name"
  }
}
close $stream
puts "Base grid: [dict size $base] shapes, all in the final layout, which has [dict size $final]"
foreach group [lsort [dict keys $counts]] {
  puts "Base grid: removed $group: [dict get $counts $group]"
}

write_def $::env(IR_BASE_DEF)
