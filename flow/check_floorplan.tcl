# Floorplan and scan checks on a placed database
#
# PLACED_ODB names the placed database and FLOORPLAN_ODB the floorplan, whose
# scan netlist sets the starting utilization. Every failed check prints a
# line starting with FAIL, and the script exits with an error if any failed.

set failures 0
proc fail {text} {
  upvar #0 failures failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

# flow settings
# FLOW_SETTINGS lists another level's files, each overriding the ones before.
set root [file join [file dirname [info script]] ..]
set configs [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/config.mk"}]
set settings [dict create]
foreach config $configs {
  set channel [open [file join $root $config]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    fail "$name must be $wanted for signals"
  } else {
    pass "$name is $wanted"
  }
}

# starting utilization over the L, from the floorplan's scan netlist
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] xMax] / $dbu}]
set height [expr {[[$block getDieArea] yMax] / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $area / (3.0 * $width * $width / 8.0)}]
if {$utilization < 51.0 || $utilization > 52.05} {
  fail [format "utilization over the L is %.1f%%, not 52%%" $utilization]
} else {
  pass [format "utilization over the L %.1f%% (W %.2f um, H %.2f um)" $utilization $width $height]
}
if {abs($height - $width / 2) > 0.001} {
  fail "outline is not 2:1"
}
ord::clear

# the placed design
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]

# Returns 1 if the box {x0 y0 x1 y1} in um reaches into the notch.
proc in_notch {box} {
  upvar #0 notch notch
  lassign $box x0 y0 x1 y1
  lassign $notch nx0 ny0
  expr {$x1 > $nx0 && $y1 > $ny0}
}
proc box_um {rect} {
  upvar #0 dbu dbu
  list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]
}

# units by arm, as placed
# A report beside the plan's regions: each unit's cell and macro area in the
# north arm (above H/2) and the south arm, taps and fill left out.
set units {u_ingress u_regs u_mbist u_merge}
for {set slice 0} {[$block findInst "g_slice\\\[$slice\\\].u_slice.u_engine_gate.u_icg"] ne "NULL"} {incr slice} {
  lappend units "g_slice\\\[$slice\\\]"
}
set by_arm [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set unit other
  foreach candidate $units {
    if {[string first $candidate [$inst getName]] == 0} {
      set unit [string map {\\ ""} $candidate]
      break
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set arm [expr {($y0 + $y1) / 2 >= $height / 2 ? "north" : "south"}]
  set key "$unit $arm"
  set before [expr {[dict exists $by_arm $key] ? [dict get $by_arm $key] : 0.0}]
  dict set by_arm $key [expr {$before + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach unit [concat [string map {\\ ""} $units] other] {
  set north [expr {[dict exists $by_arm "$unit north"] ? [dict get $by_arm "$unit north"] : 0.0}]
  set south [expr {[dict exists $by_arm "$unit south"] ? [dict get $by_arm "$unit south"] : 0.0}]
  puts [format "     %-12s north arm %7.0f um2, south arm %7.0f um2" $unit $north $south]
}

# nothing in the notch
set found 0
foreach inst [$block getInsts] {
  if {[in_notch [box_um [$inst getBBox]]]} {
    incr found
  }
}
foreach row [$block getRows] {
  if {[in_notch [box_um [$row getBBox]]]} {
    incr found
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[in_notch [box_um $shape]]} {
        incr found
      }
    }
  }
  # A routed net can pass round the inside corner, so its shapes are tested
  # rather than its bounding box.
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_notch [box_um [$wire getBBox]]]} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[in_notch [box_um $shape]]} {
        incr found
        break
      }
    }
  }
}
if {$found} {
  fail "$found cells, rows or wires reach into the notch"
} else {
  pass "notch empty of cells, rows and wires"
}

# pin sides
set before $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    if {[string match {link_*} $name] || [string match {ing_*} $name]} {
      set placed [expr {$x0 == 0 && $y0 >= $height / 2 && $y1 <= $height}]
      set side "the west edge above H/2"
    } else {
      set placed [expr {$y0 == 0 && $x0 >= 0.29 * $width && $x1 <= 0.41 * $width}]
      set side "the south edge between 0.3 W and 0.4 W"
    }
    if {!$placed} {
      fail "pin $name at ($x0, $y0) is not on $side"
    }
  }
}
if {$failures == $before} {
  pass "link pins on the west edge, stream and test pins on the south span"
}

# macros: R0 or MY, inside the L, on the grid, apart, clear of the band
# below the inside corner and of the south pin span
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [in_notch $box]} {
    fail "macro $name lies outside the L"
  }
  lassign [$inst getLocation] lx ly
  if {$lx % 1 || $ly % 1} {
    fail "macro $name is off the manufacturing grid"
  }
  if {$y1 > 0.4 * $height && $y0 < 0.6 * $height && $x1 > 0.3 * $width} {
    fail "macro $name stands in the crossbar band below the inside corner"
  }
  if {$y0 < 0.3 * $height && $x1 > 0.3 * $width && $x0 < 0.4 * $width} {
    fail "macro $name stands in front of the south pin span"
  }
  foreach other $macros {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macro $name overlaps another"
    }
  }
  lappend macros $box
}
# three register files a slice, the slices counted by their engine clock gates
set slices 0
while {[$block findInst "g_slice\\\[$slices\\\].u_slice.u_engine_gate.u_icg"] ne "NULL"} {
  incr slices
}
set expected [expr {3 * $slices}]
if {$slices < 2 || [llength $macros] != $expected} {
  fail "[llength $macros] macros, not $expected for $slices slices"
}
if {$failures == $before} {
  pass "$expected macros in R0 or MY, fixed, apart, inside the L and clear of the band and pins"
}
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
} else {
  pass "placement legal"
}

# scan chains
# Returns the port at the root of the clock net at a flop's CLK pin.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$driver getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
set roots [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    dict set roots [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
# Returns the scan flops, by their SI pins, and the ports that a net reaches
# through buffers and inverters: {flops ports}.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $ports]
}

# Each chain is followed from scan_in[k] through SI and QN to scan_out[k].
set chained [dict create]
for {set index 0} {$index < 8} {incr index} {
  set port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set trees {}
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_loads $net] flops ports
    if {$port in $ports} {
      set ended 1
    }
    if {[llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0]
    incr length
    dict incr chained [$last getName]
    lappend trees [dict get $roots [$last getName]]
    set net [[$last findITerm QN] getNet]
  }
  set trees [lsort -unique $trees]
  set tree [expr {$index == 0 ? "ing_clk" : "core_clk"}]
  if {!$ended || [llength $flops] > 1} {
    fail "chain $index from scan_in\[$index\] does not run to $port alone"
  } elseif {$trees ne $tree} {
    fail "chain $index holds flops of $trees, not $tree alone"
  } else {
    pass "chain $index: $length flops of $tree"
  }

  # the last flop must not be a synchronizer's first stage
  if {$last ne ""} {
    set source [[$last findITerm D] getNet]
    foreach driver [$source getITerms] {
      set name [[$driver getInst] getName]
      if {[$driver isOutputSignal] && [dict exists $roots $name] && [dict get $roots $name] ne [dict get $roots [$last getName]]} {
        fail "chain $index ends on a synchronizer's first stage, [$last getName]"
      }
    }
  }
}
set missing [expr {$scan_flops - [dict size $chained]}]
set doubled [llength [lsearch -all -not [dict values $chained] 1]]
if {$missing || $doubled} {
  fail "$missing scan flops are in no chain and $doubled in more than one"
} else {
  pass "all $scan_flops scan flops in exactly one chain"
}
# scan enable on a tree of buffers from scan_en
set unreached 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 40 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
      set next "NULL"
      foreach driver [$net getITerms] {
        set master [[[$driver getInst] getMaster] getName]
        if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set next [[[$driver getInst] findITerm A] getNet]
          incr inversions [string match *INV* $master]
        }
      }
      set net $next
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
      incr unreached
    }
  }
}
if {$unreached} {
  fail "$unreached scan enables are not driven from scan_en through buffers and inverter pairs"
} else {
  pass "scan enables on a buffer tree from scan_en"
}

# signal pins and special wiring stay on M2 to M7
set allowed {M2 M3 M4 M5 M6 M7}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
        incr high
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          incr high
        }
      }
    }
  }
}
if {$high} {
  fail "$high signal shapes lie outside M2 to M7"
} else {
  pass "signal pins and wiring on M2 to M7"
}

if {$failures} {
  error "$failures checks failed"
}
puts "all floorplan and scan checks passed"
