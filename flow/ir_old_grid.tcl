# The final layout on the grid that it had before run 05

# We take the supply wiring and pad pins out of a copy of the final layout and
# draw the old grid in their place: M8 and M9 straps 1.6 um wide every 10 um,
# no M7 straps over the register files and no local fixes. The cells, their
# placement and the signal wires stay as they are. Below M8 the old grid must
# lie on today's own wiring, or the script stops.

set layout_only 1
source [file join [file dirname [info script]] power_setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply shapes of both rails as keys {rail layer kind x0 y0 x1 y1}, where a
# via's layer is its bottom layer and its kind is its name.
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
          set key [list $rail [[$via getBottomLayer] getName] [$via getName]]
        } else {
          set key [list $rail [[$shape getTechLayer] getName] [$shape getWireShapeType]]
        }
        dict set shapes [concat $key [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$shape isVia]
      }
    }
  }
  return $shapes
}

set final [supply_shapes $block]

# supply wiring and pins out
# The pins go too, because the grid generator trims the M8 and M9 straps
# around pins that it finds, and at the floorplan there were none.
foreach rail {VDD VSS} {
  foreach wire [[$block findNet $rail] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bpin [[$block findBTerm $rail] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# old grid
# These are the floorplan's grid commands as they stood before run 05.
set margin [expr {double([[$block getCoreArea] xMin]) / $dbu}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset [expr {6.728 - $margin}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset [expr {6.2 - $margin}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset [expr {6.2 - $margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -cells {fakeregfile_128x64} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.552 -pitch 1.344 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# IR_OLD_MACRO_M7=1 adds today's two M7 straps of each rail over every
# register file, to tell that change apart from the denser M8 and M9.
if {[info exists ::env(IR_OLD_MACRO_M7)] && $::env(IR_OLD_MACRO_M7)} {
  add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid macros -layers {M7 M8}
}

pdngen -dont_add_pins
source [file join [file dirname [info script]] bumps.tcl]
set old [supply_shapes $block]

# below M8, nothing new
# The exception is M7 near the register files. The old grid runs the core's
# M7 straps straight across the macros, with vias to M6 there, where today's
# grid stops them at each macro's halo. The grid generator also trims a
# strap's ends to its last via to M8, which moves with the M8 pitch. Such an
# M7 strap must still lie on a track of an M7 strap of its rail in the final
# layout. Signal wires near the macros were routed around today's straps and
# may cross the longer ones, which the grid analysis never sees, since it
# reads only the supply wiring.
set halo [expr {round(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set tracks {}
dict for {key is_via} $final {
  lassign $key rail layer kind x0 y0 x1 y1
  if {!$is_via && $layer eq "M7"} {
    dict set tracks [list $rail $x0 $x1] 1
  }
}
set foreign {}
set across 0
set counts [dict create]
dict for {key is_via} $old {
  lassign $key rail layer kind x0 y0 x1 y1
  if {$is_via} {
    dict incr counts "$rail V[string range $layer 1 end]"
  } else {
    dict incr counts "$rail $layer"
  }
  if {($is_via && $layer in {M7 M8}) || (!$is_via && $layer in {M8 M9}) || [dict exists $final $key]} {
    continue
  }
  if {!$is_via && $layer eq "M7" && [dict exists $tracks [list $rail $x0 $x1]]} {
    incr across
    continue
  }
  if {$is_via && $layer eq "M6"} {
    set over 0
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
        set over 1
        break
      }
    }
    if {$over} {
      incr across
      continue
    }
  }
  lappend foreign $key
}
if {[llength $foreign] > 0} {
  puts "Old grid: shapes below M8 missing from the final layout: [llength $foreign], first [lindex $foreign 0]"
  error "the old grid below M8 is not part of the final layout"
}

# rails of every row
# Each row needs an M1 rail along both of its edges, one of each net, over
# its whole length.
set rails {}
foreach rail {VDD VSS} {
  foreach wire [[$block findNet $rail] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend rails [list $rail [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set rows 0
set bare {}
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set nets {}
  foreach edge [list [$box yMin] [$box yMax]] {
    set covered {}
    foreach shape $rails {
      lassign $shape rail x0 y0 x1 y1
      if {$y0 <= $edge && $edge <= $y1 && $x0 <= [$box xMin] && $x1 >= [$box xMax]} {
        lappend covered $rail
      }
    }
    if {[llength [lsort -unique $covered]] != 1} {
      lappend bare "[$row getName] at y [expr {double($edge) / $dbu}]"
    }
    lappend nets {*}[lsort -unique $covered]
  }
  if {[lsort $nets] ne {VDD VSS}} {
    lappend bare "[$row getName] has rails {$nets}"
  }
}
if {[llength $bare] > 0} {
  puts "Old grid: row edges without exactly one rail: [llength $bare], first [lindex $bare 0]"
  error "the old grid leaves rows without rails"
}

# register file pins
# Every M4 supply pin of a register file needs vias up to M5 of its own net.
dict for {key is_via} $old {
  lassign $key rail layer kind x0 y0 x1 y1
  if {$is_via && $layer eq "M4"} {
    dict lappend landings $rail [list $x0 $y0 $x1 $y1]
  }
}
set unfed {}
set fewest {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach rail {VDD VSS} {
    set pins 0
    foreach geometry [[$inst findITerm $rail] getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr pins
      set vias 0
      foreach via [dict get $landings $rail] {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
          incr vias
        }
      }
      if {$vias == 0} {
        lappend unfed [format "%s %s pin at (%.3f, %.3f)" [$inst getName] $rail \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      }
      if {![dict exists $fewest $rail] || $vias < [dict get $fewest $rail]} {
        dict set fewest $rail $vias
      }
    }
    if {$pins == 0} {
      lappend unfed "[$inst getName] has no M4 $rail pin"
    }
  }
}
if {[llength $unfed] > 0} {
  puts "Old grid: register file supply pins without a via: [llength $unfed], first [lindex $unfed 0]"
  error "the old grid leaves register file pins unfed"
}

# both nets joined from the pins down
foreach rail {VDD VSS} {
  if {![check_power_grid -net $rail]} {
    error "the old grid leaves $rail shapes unconnected"
  }
}

set summary {}
foreach rail {VDD VSS} {
  set layers {}
  foreach group [lsort [dict keys $counts "$rail *"]] {
    lappend layers "[lindex $group 1] [dict get $counts $group]"
  }
  lappend summary "$rail [join $layers {, }]"
}
puts "Old grid: $across M7 straps and M6 to M7 vias near the register files differ, the rest below M8 in the final layout"
puts [format "Old grid: %d rows with both rails, every register file supply pin fed by %d vias or more, %d shapes: %s" \
  $rows [tcl::mathfunc::min {*}[dict values $fewest]] [dict size $old] [join $summary {; }]]

write_def $::env(IR_OLD_DEF)
