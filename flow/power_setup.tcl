# Layout, typical-corner libraries and parasitics for the power and IR scripts

set platform $::env(FLOW_HOME)/platforms/asap7

# typical corner, 0.7 V, all three threshold flavors
# The grid analysis adds each cell's power from the libraries to the power
# that it is given per instance, so the IR script reads the layout alone.
if {![info exists layout_only]} {
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
} else {
  set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
}

# layout from DEF, since OpenROAD can't read the router's own database
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(POWER_DEF)

# wires: extracted once routed, estimated from placement until then
if {![info exists layout_only]} {
  source $platform/setRC.tcl
} else {
  # Without libraries only the platform's layer and via resistances are
  # taken, since its wire estimates need the libraries' units.
  set stream [open $platform/setRC.tcl]
  foreach line [split [read $stream] \n] {
    if {[string match "set_layer_rc *" $line]} {
      eval $line
    }
  }
  close $stream
}
# The platform gives M8 and M9 no resistance, so the grid analysis stops on
# them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {![info exists layout_only]} {
  set level_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/hpt_top"}]
  read_sdc [file join [file dirname [info script]] .. $level_sdc.func.sdc]
  if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
