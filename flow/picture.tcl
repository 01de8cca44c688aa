# Picture of a layout, cells coloured by unit
#
# PICTURE_DEF and PICTURE_PNG name the layout and the picture. With
# PICTURE_MARKERS, the boxes of a congestion or DRC report are marked with red
# crosses; with PICTURE_WIRES set to 1, the routed wires show too.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# one highlight group per unit, in this order: ingress, slices 0 to 3, merge,
# registers, BIST
set units {u_ingress. {g_slice\[0\].} {g_slice\[1\].} {g_slice\[2\].} {g_slice\[3\].} u_merge. u_regs. u_mbist.}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [lsearch -exact [lmap unit $units {string equal -length [string length $unit] $unit $name}] 1]
  if {$group >= 0} {
    gui::highlight_inst $name $group
  }
}

# markers as red crosses at their centres
set markers 0
if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
  set channel [open $::env(PICTURE_MARKERS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -anchor center -color red -size 14 x
      incr markers
    }
  }
  close $channel
  puts "Picture: $markers markers"
}

set die [$block getDieArea]
set area [list -2 -2 [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
  set options [list -display_option {Layers/* false} -display_option {Nets/* false}]
}
gui::fit
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -area $area -width $width {*}$options $::env(PICTURE_PNG)
