# Timing model of the final block at one corner in one mode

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
read_spef $::env(VIEW_SPEF)

# constraints without the driving cell
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# one clock for each clock pin
# The model writer relates every arc of a clock to that clock's first pin.
# In shift the tester's clock enters at both pins, and chain 0, which runs
# on the ing_clk tree, came out about 80 ps off at SS. Each pin gets a clock
# of its own here, with the same edges, so that each arc names its own pin.
foreach clock [all_clocks] {
  set pins [get_property $clock sources]
  if {[llength $pins] < 2} {
    continue
  }
  set name [get_name $clock]
  set period [get_property $clock period]
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  delete_clock $clock
  foreach pin $pins {
    create_clock -name ${name}_[get_full_name $pin] -period $period -waveform $waveform $pin
  }
  puts "clock $name split over [llength $pins] pins"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name hpt_top_$::env(VIEW_MODE)_$corner $::env(VIEW_LIBERTY)

puts "\n== worst slack"
report_worst_slack -max
report_worst_slack -min
