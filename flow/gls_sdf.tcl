# SDF of the final block at one corner (GLS_CORNER, SS or FF) for timed gate-level simulation

# One corner a session. With several loaded, the fast view got slow delays.
set corner $::env(GLS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%1$s_%2$s_nldm_211120.lib.gz INVBUF_%1$s_%2$s_nldm_220122.lib.gz OA_%1$s_%2$s_nldm_211120.lib.gz
                 SIMPLE_%1$s_%2$s_nldm_211120.lib.gz SEQ_%1$s_%2$s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(GLS_ODB)
read_spef $::env(GLS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(GLS_SDC)
set_propagated_clock [all_clocks]

# GLS_SDF_ARGS holds the router's own options for the writer.
# The simulator matches the netlist's escaped names with '.' as divider.
set sdf_args [expr {[info exists ::env(GLS_SDF_ARGS)] ? $::env(GLS_SDF_ARGS) : ""}]
write_sdf -divider . -digits 3 -no_timestamp {*}$sdf_args $::env(GLS_SDF)

# figures for the benches' clock lag
# The simulation sees neither derate nor uncertainty, and the port budgets
# are taken off, so each arrival is the block's own time from its clock pin.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set link_inputs [get_ports {link_valid link_data[*]}]
set outputs [get_ports {link_ready rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_input_delay -clock ing_clk 0 $link_inputs
set_input_delay -clock core_clk 0 [get_ports rpt_tready]
set_output_delay -clock ing_clk 0 [get_ports link_ready]
set_output_delay -clock core_clk 0 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]

puts "\n== corner $corner"
puts "\n== clock latency"
report_clock_latency
puts "\n== outputs, latest and earliest"
report_checks -path_delay max -to $outputs -format end -group_path_count 3
report_checks -path_delay min -to $outputs -format end -group_path_count 3
puts "\n== inputs, latest and earliest"
report_checks -path_delay max -from [concat $link_inputs [get_ports rpt_tready]] -format end -group_path_count 3
report_checks -path_delay min -from [concat $link_inputs [get_ports rpt_tready]] -format end -group_path_count 3

# closest hold paths between registers, for the hold fault
# The scan inputs are left out, since scan_en is held low in these runs.
puts "\n== registers, closest hold"
set data_pins [get_pins -of_objects [all_registers] -filter "name == D"]
report_checks -path_delay min -from [all_registers -clock_pins] -to $data_pins -group_path_count 5 -format end
