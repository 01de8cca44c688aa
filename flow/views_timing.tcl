# Timing abstract and parasitics of the final block at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Only this corner's Liberty is loaded. With both corners in one session, a
# model writer can give the fast view the slow clock-to-output, which would
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set letters [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $letters]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(VIEW_ODB)

# routed parasitics
# ASAP7's rules hold one model, so both corners' files come out alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# constraints without the driving cell
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name hpt_top_$corner $::env(VIEW_LIBERTY)

# figures to compare with the model
puts "\n== worst slack"
report_worst_slack -max
report_worst_slack -min
puts "\n== link inputs"
report_checks -path_delay max -from [get_ports {link_data[*]}] -format end -group_path_count 3
report_checks -path_delay min -from [get_ports {link_data[*]}] -format end -group_path_count 3
report_checks -path_delay max -from [get_ports {link_data[0]}]
report_checks -path_delay min -from [get_ports {link_data[0]}]
puts "\n== report stream outputs"
report_checks -path_delay max -to [get_ports {rpt_tdata[*]}] -format end -group_path_count 3
report_checks -path_delay min -to [get_ports {rpt_tdata[*]}] -format end -group_path_count 3
report_checks -path_delay max -to [get_ports {rpt_tdata[0]}]
report_checks -path_delay min -to [get_ports {rpt_tdata[0]}]
