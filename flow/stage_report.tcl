# Timing, area and clock figures of a saved stage, in ps
#
# STAGE_ODB names the database and STAGE_PARASITICS how its wires are read:
# placement, global_routing or extracted. Both modes are timed at once, as
# the flow SDC gives them.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach vt {RVT LVT SLVT} {
  foreach corner {slow fast} letters {SS FF} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $letters]
    }
  }
}
read_liberty -corner slow $lib_dir/fakeregfile_128x64.lib
read_liberty -corner fast $lib_dir/fakeregfile_128x64.lib

read_db $::env(STAGE_ODB)
set flow_dir [file dirname [info script]]
set ::env(PLATFORM_DIR) $platform
source $flow_dir/layer_rc.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
# LEVEL_SDC names another level's constraints, as constraints/NAME without the mode
set level_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/hpt_top"}]
read_sdc $flow_dir/../$level_sdc.flow.sdc
set_propagated_clock [all_clocks]
switch $::env(STAGE_PARASITICS) {
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
  default {
    estimate_parasitics -$::env(STAGE_PARASITICS)
  }
}

puts "\n== area"
report_design_area
set counts [dict create cells 0 area 0.0 hold 0 clock 0]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
    dict incr counts clock
  }
}
puts [format "standard cells %d, %.0f um2 without taps and fillers, %d hold buffers, %d clock buffers" \
  [dict get $counts cells] [dict get $counts area] [dict get $counts hold] [dict get $counts clock]]

puts "\n== slack by corner: worst, total negative, failing endpoints"
foreach scene {slow fast} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "%-5s %-5s %8.1f %10.1f %6d" $scene $side \
      [get_property [lindex $worst 0] slack] $total [llength $paths]]
  }
}

puts "\n== worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 15 -endpoint_path_count 1 -format end
puts "\n== worst hold paths, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 15 -endpoint_path_count 1 -format end
puts "\n== worst setup path, slow corner"
report_checks -path_delay max -scenes slow -fields {fanout cap slew}

source $flow_dir/clock_report.tcl
clock_report
