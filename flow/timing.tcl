# Placed timing in functional mode, slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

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

read_db $::env(PLACED_ODB)
# LEVEL_SDC names another level's constraints, as constraints/NAME without the mode
set level_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/hpt_top"}]
read_sdc [file join [file dirname [info script]] .. $level_sdc.func.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

puts "\n== setup (slow corner binds)"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -format end -group_path_count 1
report_checks -path_delay max -scenes fast -format end -group_path_count 1
puts "\n== hold, ideal clocks"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes slow -format end -group_path_count 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1
puts "\n== constraints"
check_setup -verbose
puts "\n== worst core_clk paths, slow corner: slack, cells, start and end"
foreach path [find_timing_paths -path_delay max -path_group core_clk -scenes slow \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr cells
    }
  }
  puts [format "%8.1f %3d  %s -> %s" [sta::time_sta_ui [$path slack]] $cells \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

puts "\n== worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout}
