# ECO 1 on the routed release 1.0 database

# The edit list comes from eco/cones.py. Every cell of the release database
# keeps its place. New cells are placed next to what they connect to, and
# only the nets whose pins changed lose their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_release.odb 1_release.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]

# Prints worst setup and hold slack at each corner.
proc report_slack {title} {
  puts "\n== $title"
  foreach scene {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      puts [format "%-5s %s %8.1f %s" $scene $delay [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
}

# Worst slack over both corners, in ps.
proc worst_slack {delay} {
  set worst ""
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Extracts the routed nets and reads them at both corners.
proc read_parasitics {} {
  set spef $::env(RESULTS_DIR)/eco1.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Database names escape the brackets that are part of a name.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return "NULL"
  }
  return $net
}

# Snapshot of masters and net pins, to find what a round changed.
proc snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  list $masters $pins
}

# Legalizes the new and resized cells with every other cell locked.
proc place_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Destroys the wires of every net whose pins changed since the snapshot, or
# that touches a new or resized cell, and routes them again.
proc route_changed {masters pins round} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [dict size $touched] nets to route again"
  global_route -end_incremental
  if {[dict size $touched]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
  return [dict size $touched]
}

# The clock root of a register: the first driver, going up the tree, that is
# not a clock buffer.
proc clock_root {net} {
  while 1 {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The leaf nets below a clock root, each with the place of its driver.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        incr flops
      }
    }
    if {$flops && $driver ne "NULL"} {
      lappend leaves $net [center $driver]
    }
  }
  return $leaves
}

source $::env(ECO_EDITS)

read_parasitics
report_slack "release 1.0"

# round 1: the functional change
lassign [snapshot] masters pins
remove_fillers
global_route -start_incremental

# nets of the edit list
set nets [dict create]
set ties {}
set count 0
dict for {key spec} [dict get $edits nets] {
  switch [dict get $spec kind] {
    new {
      set net [odb::dbNet_create $block "eco1_net_[incr count]"]
    }
    pin {
      set iterm [[find_inst [dict get $spec inst]] findITerm [dict get $spec pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[incr count]"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [dict get $spec name]] getNet]
    }
    const {
      set value [dict get $spec value]
      set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "eco1_tie_[incr count]"]
      set net [odb::dbNet_create $block "eco1_net_$count"]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend ties $tie
    }
  }
  dict set nets $key $net
}

# new cells of the cones
set added $ties
foreach cell [dict get $edits cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  dict for {pin key} [dict get $cell pins] {
    if {![dict exists $nets $key]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [dict get $edits nets $key kind] ne "new"} {
      continue
    }
    $iterm connect [dict get $nets $key]
  }
  lappend added $inst
}

# new registers
# Their clock and scan input are joined once they stand in place.
set flops {}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
foreach flop [dict get $edits flops] {
  set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} [dict get $flop name]]]
  [$inst findITerm D] connect [dict get $nets [dict get $flop D]]
  [$inst findITerm QN] connect [dict get $nets [dict get $flop QN]]
  lappend flops $inst [dict get $flop clock_peers]
  lappend added $inst
}

# changed register inputs
set seeds {}
foreach change [dict get $edits reconnect] {
  if {[dict exists $change port]} {
    error "ECO: output port [dict get $change port] changed"
  }
  set iterm [[find_inst [dict get $change inst]] findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets [dict get $change net]]
  if {$old ne "NULL"} {
    lappend seeds [$old getName]
  }
}

# dead cells of the old cones
# A cell goes when none of its outputs has a load left. Cells without
# outputs (taps, decaps) are never candidates. Nets are kept by name, since
# removing a cell can take a net that is still queued.
set removed 0
while {[llength $seeds]} {
  set seeds [lassign $seeds name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master] || [[$driver getMaster] isBlock]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} {
        set live 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$live} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  puts "ECO: removing [$driver getName] ($master)"
  odb::dbInst_destroy $driver
  incr removed
  foreach other $outputs {
    if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
    }
  }
  lappend seeds {*}[lmap other $inputs {$other getName}]
}

# first places of the new cells
# Each new cell goes to the mean place of the placed cells that it shares a
# signal net with, over a few rounds so that chains of new cells spread out.
set place [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst} {
          continue
        }
        set name [$neighbor getName]
        if {[dict exists $place $name]} {
          lassign [dict get $place $name] x y
        } elseif {[$neighbor getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lassign [center $neighbor] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $place [$inst getName]]} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
place_changed $masters

# clock and scan of the new registers
# Each joins the leaf of its clock gate's tree whose driver is nearest, and
# goes into the scan chain just ahead of the nearest register of that tree.
foreach {inst peers} $flops {
  set peer [find_inst [lindex $peers 0]]
  set root [clock_root [[$peer findITerm CLK] getNet]]
  lassign [center $inst] x y
  set best ""
  foreach {leaf place} [clock_leaves $root] {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set clock $leaf
    }
  }
  [$inst findITerm CLK] connect $clock
  puts "ECO: [$inst getName] on clock leaf [$clock getName], [expr {$best / 1000.0}] um from its driver"

  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set other_clock [[$other findITerm CLK] getNet]
    if {$other_clock eq "NULL" || [[$other findITerm SI] getNet] eq "NULL" || [clock_root $other_clock] ne $root} {
      continue
    }
    lassign [center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set next $other
    }
  }
  set scan_in [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  puts "ECO: [$inst getName] scans into [$next getName]"
}

puts "ECO: [llength $added] cells added, $removed removed"
set nets_routed [route_changed $masters $pins 1]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
read_parasitics
report_slack "after the functional change"
puts "ECO: nets routed again: $nets_routed"

# round 2: timing repair of the new logic
# Only when the flow's corners show a miss. Every cell and net of the
# release database is held, so repair can only resize the new cells and
# buffer their nets.
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
  lassign [snapshot] repair_masters repair_pins
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst $added {
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net ne "NULL" && [string match eco1_* [$net getName]]} {
        unset_dont_touch [get_nets [$net getName]]
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  place_changed $repair_masters
  set repair_nets [route_changed $repair_masters $repair_pins 2]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  read_parasitics
  report_slack "after repair"
  puts "ECO: nets routed again in repair: $repair_nets"
} else {
  puts "ECO: worst setup $setup ps and hold $hold ps at the flow's corners, no repair"
}

write_db $::env(RESULTS_DIR)/5_route.odb
