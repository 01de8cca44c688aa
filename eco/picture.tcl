# Picture of the cells that ECO 1 added

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# new cells and registers
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match u_regs.report_length* $name]} {
    gui::highlight_inst $name 0
    incr marked
  }
}
puts "Picture: $marked cells marked"

set die [$block getDieArea]
set area [list -2 -2 [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]
gui::fit
save_image -area $area -width 640 -display_option {Layers/* false} -display_option {Nets/* false} $::env(PICTURE_PNG)
