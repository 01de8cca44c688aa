# Static IR drop of VDD and VSS with the power of a per-instance table, fed at the bumps

set layout_only 1
source [file join [file dirname [info script]] power_setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_DIR)
file mkdir $out

# instance power
# The table's column IR_COLUMN is scaled by IR_SCALE. Names are compared
# without escapes, as the power script writes them. Tap, fill and decap cells
# may be missing from the table, any other cell must be in it.
set stream [open $::env(IR_POWER)]
set header {}
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    set name_column [lsearch -exact $header instance]
    set power_column [lsearch -exact $header $::env(IR_COLUMN)]
    if {$name_column < 0 || $power_column < 0} {
      error "$::env(IR_POWER) has no instance or $::env(IR_COLUMN) column"
    }
    continue
  }
  dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $stream

set scale $::env(IR_SCALE)
set total 0.0
set unlisted 0
set cells [open $out/instances.csv w]
puts $cells "instance,cell,x0_um,y0_um,x1_um,y1_um,power_w"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {[dict exists $powers $key]} {
    set power [expr {[dict get $powers $key] * $scale}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set power 0.0
  } else {
    set power 0.0
    incr unlisted
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  set box [$inst getBBox]
  puts $cells [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.6e" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $power]
}
close $cells
puts [format "IR power: %.3f mW over %d instances" [expr {$total * 1e3}] [llength [$block getInsts]]]
if {$unlisted > 0} {
  error "$unlisted cells of the layout are not in $::env(IR_POWER)"
}

# sources
# Each bump pad feeds the M9 straps under it, which the floorplan made the
# rail's pins. IR_BUMPS keeps only that many pads a rail, to show the check.
set die [$block getDieArea]
set fp [open $out/layout.txt w]
puts $fp [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend outline [format "%.3f %.3f" [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}
puts $fp "outline [join $outline]"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} volts {0.7 0.0} {
  set pads {}
  foreach bpin [[$block findBTerm $rail] getBPins] {
    set box [$bpin getBBox]
    lappend pads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {max([$box dx], [$box dy]) / double($dbu)}] $bpin]
  }
  set pads [lsort -real -index 0 [lsort -real -index 1 $pads]]
  if {[info exists ::env(IR_BUMPS)] && $::env(IR_BUMPS) ne ""} {
    set pads [lrange $pads 0 [expr {$::env(IR_BUMPS) - 1}]]
  }
  if {[llength $pads] == 0} {
    error "$rail has no bump pins"
  }
  set vsrc [open $out/$rail.vsrc w]
  foreach pad $pads {
    lassign $pad x y size bpin
    puts $vsrc [format "%.3f, %.3f, %.3f, %g" $x $y $size $volts]
    puts $fp [format "bump %s %.3f %.3f %.3f" $rail $x $y $size]
    foreach box [$bpin getBoxes] {
      puts $fp [format "pin %s %.3f %.3f %.3f %.3f" $rail [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  close $vsrc
  puts "IR sources: $rail at [llength $pads] bumps"
}
close $fp

# analysis
foreach rail {VDD VSS} {
  file delete -force $out/$rail.voltage.csv $out/$rail.errors.txt
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv \
    -error_file $out/$rail.errors.txt
}
