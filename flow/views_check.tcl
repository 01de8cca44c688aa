# Route a test top level to every pin of the abstract LEF

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(VIEW_CHECK_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)

# a top whose ports are the block's pins, one net each
set master [[ord::get_db] findMaster hpt_top]
# buses are declared as vectors, since the block's bit pins link only to them
set widths [dict create]
set directions [dict create]
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$mterm getName]
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [string map {INPUT input OUTPUT output} [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set verilog [open $work/top.v w]
puts $verilog "module top (\n[join $declarations ,\n]\n);"
puts $verilog "  hpt_top u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $verilog
puts "test top: $pins pins in [dict size $widths] ports"

read_verilog $work/top.v
link_design top

# the block on the top's tracks, pins on the die edge
initialize_floorplan -die_area {0 0 300 190} -core_area {5 5 295 185} -site asap7sc7p5t
make_tracks
place_macro -macro_name u_block -location {30 40} -orientation R0
place_pins -hor_layers M4 -ver_layers M5

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/route_drc.rpt

set markers 0
if {[file exists $work/route_drc.rpt]} {
  set report [open $work/route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "views-check: $pins pins, $unrouted nets unrouted, $markers router markers"
if {$markers > 0 || $unrouted > 0} {
  puts "views-check FAIL"
  exit 1
}
puts "views-check PASS"
