# Port slacks of the test top level with hpt_top as its model or flat

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set letters [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $letters]
  }
}

# the block as its model, or flat with its own parasitics
set flat [expr {![info exists ::env(VIEW_MODEL)]}]
if {$flat} {
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_verilog $::env(VIEW_NETLIST)
} else {
  read_liberty $::env(VIEW_MODEL)
}
read_verilog $::env(VIEW_TOP)
link_design abstract_top
if {$flat} {
  read_spef -path u_block $::env(VIEW_SPEF)
}
read_sdc $::env(VIEW_TOP_SDC)

# worst setup and hold slack at the top register of each pin
# The block pins that the top's own ports drive are its clocks.
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return "- -"
  }
  set end [lindex $ends 0]
  return [format "%.2f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

set top_ports [lmap port [get_ports *] {get_full_name $port}]
set results [open $::env(VIEW_SLACKS) w]
set pins 0
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in $top_ports} {
    continue
  }
  set register [string map {[ _ ] {}} $name]
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set from [get_cells -quiet launch_$register]
    if {[llength $from] != 1} {
      error "no launching register for $name"
    }
    set setup [worst_slack max -from $from]
    set hold [worst_slack min -from $from]
  } elseif {$direction eq "output"} {
    set to [get_pins -quiet capture_$register/D]
    if {[llength $to] != 1} {
      error "no capturing register for $name"
    }
    set setup [worst_slack max -to $to]
    set hold [worst_slack min -to $to]
  } else {
    error "pin $name is $direction"
  }
  puts $results "$name $direction $setup $hold"
  incr pins
}
close $results
puts "slacks: $pins pins written to $::env(VIEW_SLACKS)"
