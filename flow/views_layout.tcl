# Abstract LEF and netlist of the final block

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# notch
# The floorplan obstructs the notch on every layer to keep our own cells and
# wires out, and the abstract writer blocks whatever lies outside an L-shaped
# die. LEF gives a block only a rectangle, so in this session the notch loses
# its obstructions and the die becomes its bounding box, which leaves the
# notch free to the neighbour.
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "notch: $dropped obstructions dropped"
set box [odb::Rect]
$box init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
$block setDieArea $box

# Shapes grow by one spacing before they merge. The writer's default of ten
# merged the pins of the south edge and the gaps between them into one
# obstruction, and a test top then left spacing faults at three pins.
set bloat 1
if {[info exists ::env(VIEW_BLOAT)]} {
  set bloat $::env(VIEW_BLOAT)
}
write_abstract_lef -bloat_factor $bloat $::env(VIEW_LEF)

# netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
