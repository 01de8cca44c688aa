# gatesyn script for hpt_top: gatesyn tools/synth.tcl NETLIST RTL_DIR
# The reports are written beside the netlist.

lassign $argv netlist rtl_dir
set out_dir [file dirname $netlist]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
file mkdir $out_dir

# slow corner, RVT first (it sets flops and units), then LVT logic
set lib_dir $platform/lib/NLDM
read_liberty \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
# the register file has only a typical view, in ns: read it last
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and scan flops, clock gates and the smallest
# gates are barred as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $threads

# registers stay as written, each with the source's polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one level per unit, so cells can be counted by unit
set_keep_hierarchy hpt_ingress hpt_slice hpt_merge hpt_regs hpt_mbist

# The reset synchronizers keep their own level. Flattened, their scan bypass
# mux was folded into the logic behind it, so the raw reset pin reached the
# clock gates even with scan_mode held at 0.
set_keep_hierarchy hpt_reset_sync

read_rtl -top hpt_top [file join $rtl_dir hpt_pkg.sv] \
  {*}[lsort [lsearch -all -inline -not [glob [file join $rtl_dir *.sv]] *hpt_pkg.sv]]
# functional mode: synthesis adds no scan, and the test pins keep their logic
# SYNTH_SDC names another level's functional constraints.
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "$root/constraints/hpt_top.func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
report_cell_usage > $out_dir/cells_by_unit.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $netlist
