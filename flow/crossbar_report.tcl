# Crossbar under the inside corner, on the global route or the routed layout

proc fail {message} {
  puts "crossbar-report FAIL: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
}

set stage $::env(CROSSBAR_STAGE)
if {$stage ni {global routed}} {
  fail "unknown stage '$stage'"
}
need_file $::env(CROSSBAR_ODB)

# The session loads the Liberty before the database, as timing needs. The
# global stage reads none.
set platform $::env(FLOW_HOME)/platforms/asap7
if {$stage eq "routed"} {
  need_file $::env(CROSSBAR_SPEF)
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

read_db $::env(CROSSBAR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "crossbar $stage input: $::env(CROSSBAR_ODB)[expr {$stage eq "routed" ? ", $::env(CROSSBAR_SPEF)" : ""}]"

# band under the inside corner
# The crossbar registers sit at the east side of the ingress, just above the
# arm boundary, and the queues of slices 2 and 3 lie east of the corner in the
# top quarter of the south arm. Every wire from one to the other passes the
# corner in that quarter, since the notch is above it and the engines and
# macros below. The band is that quarter from W/4 to 3W/4.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corner_x [expr {$width / 2}]
set corner_y [expr {$height / 2}]
set band [list [expr {$width / 4}] [expr {3 * $height / 8}] [expr {3 * $width / 4}] $corner_y]
lassign $band band_x0 band_y0 band_x1 band_y1
set layers {M4 M5 M6 M7}
puts [format "crossbar band: (%.2f, %.2f) to (%.2f, %.2f) um, inside corner at (%.2f, %.2f) um" \
  {*}[lmap value $band {um $value}] [um $corner_x] [um $corner_y]]

# crossbar registers
# new_page_q and replay_page_q are shared by all slices, and new_valid and
# rep_valid hold one bit a slice.
set registers {}
set groups [dict create new_page_q 0 replay_page_q 0 new_valid 0 rep_valid 0]
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress\.(new_page_q|replay_page_q|new_valid|rep_valid)\\?\[\d+\\?\]} [$inst getName] -> group]} {
    lappend registers $inst
    dict incr groups $group
  }
}
dict for {group count} $groups {
  if {$count == 0} {
    fail "no $group register in the database"
  }
}
puts "crossbar registers: [llength $registers] ([join [lmap {group count} $groups {format "%d %s" $count $group}] {, }])"

# Nets from each register's output to the slices' pins, through the
# buffers and inverters between them. Scan inputs are left out, because
# the chains also run from the crossbar registers into the slices.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set crossbar_nets {}
set slice_loads 0
foreach register $registers {
  set pending [list [output_net $register]]
  if {[lindex $pending 0] eq "NULL"} {
    fail "[$register getName] drives no net"
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {g_slice*} [$inst getName]]} {
        incr reaches
        incr slice_loads
      } elseif {[is_repeater [$inst getMaster]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
          incr reaches
        }
      }
    }
    if {$reaches} {
      lappend crossbar_nets $net
    }
  }
}
if {$slice_loads == 0} {
  fail "no crossbar net reaches a slice"
}
puts "crossbar nets: [llength $crossbar_nets], with $slice_loads slice pins"

# gcell index of a coordinate: the last grid line at or below it
proc gcell_index {grid value} {
  return [lsearch -sorted -integer -bisect $grid $value]
}

if {$stage eq "global"} {
  # global route usage
  # The database keeps, for each gcell and layer, the tracks of the gcell
  # edge to its east (horizontal layers) or north (vertical), with the
  # tracks taken by supply straps, blockages and the layer adjustment counted
  # as used. The nets' own demand on each edge comes from the route segments,
  # so the capacity left for signals is the free tracks plus that demand,
  # which is how the router's congestion report counts it.
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {$guided == 0} {
    fail "no global route in $::env(CROSSBAR_ODB)"
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "no gcell grid in $::env(CROSSBAR_ODB)"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]

  set segments [file join $::env(CROSSBAR_DIR) segments.txt]
  write_global_route_segments $segments
  need_file $segments

  # demand of each edge, counting a net once
  set stream [open $segments]
  set parsed 0
  set crossbar_names [lmap net $crossbar_nets {$net getName}]
  array set crossbar_net {}
  foreach name $crossbar_names {
    set crossbar_net($name) 1
  }
  set name ""
  while {[gets $stream line] >= 0} {
    if {$line eq "("} {
      array unset seen
      continue
    }
    if {$line eq ")"} {
      continue
    }
    if {[llength $line] == 1} {
      set name $line
      continue
    }
    if {[llength $line] != 6} {
      fail "unparsed route segment '$line'"
    }
    lassign $line x1 y1 layer1 x2 y2 layer2
    incr parsed
    if {$layer1 ne $layer2} {
      continue
    }
    set i1 [gcell_index $grid_x [expr {min($x1, $x2)}]]
    set i2 [gcell_index $grid_x [expr {max($x1, $x2)}]]
    set j1 [gcell_index $grid_y [expr {min($y1, $y2)}]]
    set j2 [gcell_index $grid_y [expr {max($y1, $y2)}]]
    set edges {}
    if {$j1 == $j2} {
      for {set i $i1} {$i < $i2} {incr i} {
        lappend edges $layer1,$i,$j1
      }
    } else {
      for {set j $j1} {$j < $j2} {incr j} {
        lappend edges $layer1,$i1,$j
      }
    }
    foreach edge $edges {
      if {![info exists seen($edge)]} {
        set seen($edge) 1
        incr demand($edge)
        if {[info exists crossbar_net($name)]} {
          incr crossbar_demand($edge)
        }
      }
    }
  }
  close $stream
  if {$parsed == 0} {
    fail "the global route has no segments"
  }

  set i0 [gcell_index $grid_x $band_x0]
  set i1 [gcell_index $grid_x [expr {$band_x1 - 1}]]
  set j0 [gcell_index $grid_y $band_y0]
  set j1 [gcell_index $grid_y [expr {$band_y1 - 1}]]
  set corner_column [gcell_index $grid_x $corner_x]
  puts [format "crossbar band gcells: columns %d to %d, rows %d to %d, %.2f um each" \
    $i0 $i1 $j0 $j1 [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]]

  # The router's use of an edge can never be less than the demand of the
  # segments over it. Where it is, the two have been misread.
  set mismatch 0
  puts "crossbar global route, band: layer, demand/capacity in gcell edges, percent, crossbar demand, worst edge, overflow"
  foreach name $layers {
    set layer [$tech findLayer $name]
    set used 0
    set capacity 0
    set ours 0
    set overflow 0
    set full 0
    set worst {}
    set worst_ratio -1.0
    set cut_used 0
    set cut_capacity 0
    set cut_ours 0
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set edge_demand [expr {[info exists demand($name,$i,$j)] ? $demand($name,$i,$j) : 0}]
        set usage [$grid getUsage $layer $i $j]
        if {$usage < $edge_demand} {
          incr mismatch
        }
        set free [expr {[$grid getCapacity $layer $i $j] - $usage}]
        set edge_capacity [expr {max($free + $edge_demand, 0)}]
        set used [expr {$used + $edge_demand}]
        set capacity [expr {$capacity + $edge_capacity}]
        if {[info exists crossbar_demand($name,$i,$j)]} {
          incr ours $crossbar_demand($name,$i,$j)
        }
        if {$free < 0} {
          incr overflow
        } elseif {$free == 0 && $edge_demand > 0} {
          incr full
        }
        set ratio [expr {$edge_capacity > 0 ? double($edge_demand) / $edge_capacity : ($edge_demand > 0 ? 99.0 : 0.0)}]
        if {$ratio > $worst_ratio} {
          set worst_ratio $ratio
          set worst [list $i $j $edge_demand $edge_capacity]
        }
        if {$i == $corner_column && [$layer getDirection] eq "HORIZONTAL"} {
          set cut_used [expr {$cut_used + $edge_demand}]
          if {[info exists crossbar_demand($name,$i,$j)]} {
            incr cut_ours $crossbar_demand($name,$i,$j)
          }
          set cut_capacity [expr {$cut_capacity + $edge_capacity}]
        }
      }
    }
    if {$capacity <= 0} {
      fail "no global route capacity on $name in the band"
    }
    lassign $worst wi wj wd wc
    set percent [expr {100.0 * $used / $capacity}]
    set edge_to [expr {[$layer getDirection] eq "HORIZONTAL" ? "east" : "north"}]
    puts [format "crossbar global %s: %d/%.0f %.1f%% (%.0f um of wire), crossbar %d, worst edge %d/%.0f at gcell (%.2f, %.2f) um to its %s, %d edges full, overflow %d" \
      $name $used $capacity $percent [expr {$used * [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]}] $ours $wd $wc \
      [um [lindex $grid_x $wi]] [um [lindex $grid_y $wj]] $edge_to $full $overflow]
    dict set global_percent $name $percent
    dict set global_overflow $name $overflow
    if {$cut_capacity > 0} {
      puts [format "crossbar global %s under the corner (x = %.2f um, band rows): %d/%.0f %.1f%%, crossbar %d" \
        $name [um $corner_x] $cut_used $cut_capacity [expr {100.0 * $cut_used / $cut_capacity}] $cut_ours]
    }
  }
  if {$mismatch} {
    fail "$mismatch band edges carry more route segments than the database counts as used"
  }

  # whole block, to set against the router's own congestion report
  puts "crossbar global, whole block: layer, demand/capacity"
  foreach name $layers {
    set layer [$tech findLayer $name]
    set used 0
    set capacity 0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set edge_demand [expr {[info exists demand($name,$i,$j)] ? $demand($name,$i,$j) : 0}]
        set used [expr {$used + $edge_demand}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j] - [$grid getUsage $layer $i $j] + $edge_demand}]
      }
    }
    puts [format "crossbar global block %s: %d/%.0f %.1f%%" $name $used $capacity [expr {100.0 * $used / $capacity}]]
  }

  foreach name $layers {
    set percent [dict get $global_percent $name]
    set overflow [dict get $global_overflow $name]
    if {$percent > 90.0 || $overflow > 0} {
      puts [format "crossbar finding: %s in the band is short of tracks, %.1f%% used, %d edges over capacity" $name $percent $overflow]
    }
  }
  puts "crossbar-report done global"
  exit 0
}

# routed wire in the band
# Track length is the band's length along the layer times its tracks, and
# the supply straps are counted as the track length that their area covers.
proc shape_length {shape box} {
  lassign $box x0 y0 x1 y1
  set horizontal [expr {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin]}]
  set width [expr {$horizontal ? [$shape yMax] - [$shape yMin] : [$shape xMax] - [$shape xMin]}]
  if {$horizontal} {
    set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$centre < $y0 || $centre >= $y1} {
      return 0
    }
    set low [expr {max([$shape xMin] + $width / 2, $x0)}]
    set high [expr {min([$shape xMax] - $width / 2, $x1)}]
  } else {
    set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$centre < $x0 || $centre >= $x1} {
      return 0
    }
    set low [expr {max([$shape yMin] + $width / 2, $y0)}]
    set high [expr {min([$shape yMax] - $width / 2, $y1)}]
  }
  return [expr {max($high - $low, 0)}]
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach name $layers {
  dict set routed $name 0
  dict set routed_crossbar $name 0
}
array set is_crossbar {}
foreach net $crossbar_nets {
  set is_crossbar([$net getName]) 1
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set ours [info exists is_crossbar([$net getName])]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set name [[$shape getTechLayer] getName]
    if {$name ni $layers} {
      continue
    }
    set length [shape_length $shape $band]
    if {$length > 0} {
      dict incr routed $name $length
      if {$ours} {
        dict incr routed_crossbar $name $length
      }
    }
  }
}
if {$routed_nets == 0} {
  fail "no routed net in $::env(CROSSBAR_ODB)"
}

# area of the supply straps on a layer inside a box
proc supply_area {block layer box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach strap [$wire getWires] {
        if {[$strap isVia] || [$strap getTechLayer] ne $layer} {
          continue
        }
        set dx [expr {min([$strap xMax], $x1) - max([$strap xMin], $x0)}]
        set dy [expr {min([$strap yMax], $y1) - max([$strap yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area + double($dx) * $dy}]
        }
      }
    }
  }
  return $area
}

puts "crossbar routed wire, band: layer, signal wire/track length, percent, crossbar wire, supply straps"
foreach name $layers {
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    fail "no track grid on $name"
  }
  set count 0
  if {$horizontal} {
    foreach y [$tracks getGridY] {
      if {$y >= $band_y0 && $y < $band_y1} {
        incr count
      }
    }
    set track_length [expr {double($count) * ($band_x1 - $band_x0)}]
  } else {
    foreach x [$tracks getGridX] {
      if {$x >= $band_x0 && $x < $band_x1} {
        incr count
      }
    }
    set track_length [expr {double($count) * ($band_y1 - $band_y0)}]
  }
  if {$track_length <= 0} {
    fail "no tracks of $name in the band"
  }
  set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
  if {$pitch <= 0} {
    set pitch [$layer getPitch]
  }
  set supply [expr {[supply_area $block $layer $band] / $pitch}]
  set wire [dict get $routed $name]
  puts [format "crossbar routed %s: %.0f/%.0f um %.1f%%, crossbar %.0f um, supply straps %.1f%% of the tracks" \
    $name [um $wire] [um $track_length] [expr {100.0 * $wire / $track_length}] \
    [um [dict get $routed_crossbar $name]] [expr {100.0 * $supply / $track_length}]]
}

# local VDD mesh
# Every strap of a local mesh spans the whole mesh box at a pitch of
# 1.28 um on M7 and 1.344 um on M6, less the places where it would touch
# the grid's own straps. Other VDD straps are 4 um apart or more, so straps
# of equal extent with any two closer than 2 um mark a mesh.
proc mesh_boxes {block layer {rail VDD}} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set runs [dict create]
  foreach wire [[$block findNet $rail] getSWires] {
    foreach strap [$wire getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $layer} {
        continue
      }
      if {$vertical} {
        dict lappend runs "[$strap yMin] [$strap yMax]" [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
      } else {
        dict lappend runs "[$strap xMin] [$strap xMax]" [list [$strap yMin] [$strap xMin] [$strap yMax] [$strap xMax]]
      }
    }
  }
  set result {}
  dict for {extent straps} $runs {
    if {[llength $straps] < 5} {
      continue
    }
    set starts [lsort -integer [lmap strap $straps {lindex $strap 0}]]
    set gaps [lmap low [lrange $starts 0 end-1] high [lrange $starts 1 end] {expr {$high - $low}}]
    if {[tcl::mathfunc::min {*}$gaps] >= 2 * $::dbu} {
      continue
    }
    set low [lindex $starts 0]
    set high [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
    lassign $extent from to
    if {$vertical} {
      lappend result [list $low $from $high $to [llength $straps]]
    } else {
      lappend result [list $from $low $to $high [llength $straps]]
    }
  }
  return $result
}

# A mesh is where a rail's M7 and M6 runs overlap, at or above y = above.
proc meshes_of {block tech rail above} {
  set found {}
  foreach m7 [mesh_boxes $block [$tech findLayer M7] $rail] {
    foreach m6 [mesh_boxes $block [$tech findLayer M6] $rail] {
      lassign $m7 ax0 ay0 ax1 ay1 a_count
      lassign $m6 bx0 by0 bx1 by1 b_count
      if {$ay0 >= $above && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        set mesh [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        puts [format "crossbar %s mesh: (%.2f, %.2f) to (%.2f, %.2f) um, %d M7 and %d M6 straps" \
          $rail {*}[lmap value $mesh {um $value}] $a_count $b_count]
        lappend found $mesh
      }
    }
  }
  return $found
}

# The crossbar is judged against the VDD mesh of the north arm. A layout
# without one, such as the two-slice derivative's, is judged against every
# local mesh of either rail instead, and with none every net is clear.
set meshes [meshes_of $block $tech VDD $corner_y]
if {[llength $meshes] == 0} {
  puts "crossbar: no local VDD mesh over the north arm, so every local mesh of either rail is taken"
  foreach rail {VDD VSS} {
    foreach mesh [meshes_of $block $tech $rail 0] {
      lappend meshes $mesh
    }
  }
}
if {[llength $meshes] == 0} {
  puts "crossbar: no local mesh of either rail, so every crossbar net is clear of one"
}

# crossbar nets against the mesh
# A net's pins span a box, and its route is compared with the half
# perimeter of that box. For a net with several loads the ratio of a
# Steiner tree is above 1 by itself.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set rows {}
foreach class {clear through under around} {
  dict set classes $class 0
}
foreach net $crossbar_nets {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set pins [list $x0 $y0 $x1 $y1]
  set half_perimeter [expr {$x1 - $x0 + $y1 - $y0}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "crossbar net [$net getName] has no route"
  }
  set length 0
  set inside_upper 0
  set inside_lower 0
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    incr length [shape_length $shape [list 0 0 $width $height]]
    set inside 0
    foreach mesh $meshes {
      incr inside [shape_length $shape $mesh]
    }
    if {[$layer getName] in {M6 M7}} {
      incr inside_upper $inside
    } else {
      incr inside_lower $inside
    }
  }
  if {$inside_upper > 0} {
    set class through
  } elseif {$inside_lower > 0} {
    set class under
  } elseif {[llength [lmap mesh $meshes {if {[overlaps $pins $mesh]} {set mesh} else continue}]] > 0} {
    set class around
  } else {
    set class clear
  }
  dict incr classes $class
  set ratio [expr {$half_perimeter > 0 ? double($length) / $half_perimeter : 1.0}]
  lappend rows [list $ratio [$net getName] [expr {[llength [$net getITerms]] - 1}] $half_perimeter $length $class $inside_upper]
}

# Nets shorter than 10 um are hops between neighbouring pins, whose ratio
# says nothing about the mesh.
set long [lmap row $rows {if {[lindex $row 3] >= 10 * $dbu} {set row} else continue}]
puts "crossbar nets and the mesh: class, nets, of them 10 um or longer, worst ratio of those"
foreach {class meaning} {through "through it on M6 or M7" under "under it on M2 to M5 only"
                         around "around it, no wire inside though its pins' box overlaps it" clear "clear of it"} {
  set members [lmap row $long {if {[lindex $row 5] eq $class} {lindex $row 0} else continue}]
  set worst [expr {[llength $members] ? [format %.2f [tcl::mathfunc::max {*}$members]] : "-"}]
  puts [format "crossbar mesh %-7s %3d %3d %s (%s)" $class [dict get $classes $class] [llength $members] $worst $meaning]
}
if {[llength $long] == 0} {
  fail "no crossbar net of 10 um or more"
}
set ratios [lsort -real [lmap row $long {lindex $row 0}]]
set over [llength [lmap ratio $ratios {if {$ratio > 1.5} {set ratio} else continue}]]
puts [format "crossbar route/half perimeter, %d nets of 10 um or more: median %.2f, worst %.2f, %d over 1.5" \
  [llength $ratios] [lindex $ratios [expr {[llength $ratios] / 2}]] [lindex $ratios end] $over]
puts "crossbar worst ratios: ratio, net, loads, half perimeter um, route um, mesh class, M6/M7 um in the mesh"
foreach row [lrange [lsort -real -decreasing -index 0 $long] 0 4] {
  lassign $row ratio name loads half_perimeter length class inside_upper
  puts [format "crossbar worst %.2f %s %d %.1f %.1f %s %.1f" $ratio $name $loads [um $half_perimeter] [um $length] $class [um $inside_upper]]
}

# timing at SS with the sign-off run's parasitics
read_spef $::env(CROSSBAR_SPEF)
set ::clock_tree_built 1
set level_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/hpt_top"}]
read_sdc [file join [file dirname [info script]] .. $level_sdc.func.sdc]
set_propagated_clock [all_clocks]

# Every crossbar net needs its extracted parasitics, or its delay is a
# guess. The report lists unannotated nets by their driver pins.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no parasitic annotation report"
}
array set bare {}
foreach line [split $text "\n"] {
  set bare([string trim $line]) 1
}
set missing 0
foreach net $crossbar_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [info exists bare([[$iterm getInst] getName]/[[$iterm getMTerm] getName])]} {
      incr missing
    }
  }
}
if {$missing} {
  fail "$missing crossbar nets have no parasitics in $::env(CROSSBAR_SPEF)"
}
puts "crossbar parasitics: every crossbar net annotated, $unannotated drivers of the block without"

set starts [get_cells [lmap register $registers {$register getName}]]
if {[llength $starts] != [llength $registers]} {
  fail "timing found [llength $starts] of [llength $registers] crossbar registers"
}

# The worst path of a group that ends on a functional pin. A crossbar
# register's output also feeds the next flop's scan input, and those paths
# are the scan chain's, not the crossbar's.
proc worst_path {delay args} {
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if {![regexp {/(SI|SE)$} [get_full_name [get_property $path endpoint]]]} {
      return $path
    }
  }
  return ""
}

proc print_path {label side path} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "no $side slack $label"
  }
  puts [format "crossbar timing %-18s %-5s %+7.1f %s -> %s" $label $side $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

puts "crossbar timing, SS func, sign-off parasitics: paths, side, slack ps, start, end"
set worst_setup {}
set worst_hold {}
set slices {}
for {set slice 0} {[$block findInst "g_slice\\\[$slice\\\].u_slice.u_engine_gate.u_icg"] ne "NULL"} {incr slice} {
  lappend slices $slice
}
if {[llength $slices] < 2} {
  fail "[llength $slices] slices found by their engine clock gates"
}
foreach slice $slices {
  set ends [get_cells "g_slice\\\[$slice\\\]*"]
  if {[llength $ends] == 0} {
    fail "no cells of slice $slice in the timing graph"
  }
  foreach {side delay} {setup max hold min} {
    set path [worst_path $delay -from $starts -to $ends]
    if {$path eq ""} {
      fail "no $side path from the crossbar into slice $slice"
    }
    set slack [print_path "into slice $slice" $side $path]
    if {$side eq "setup" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$side eq "hold" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}

# the decode stage into the crossbar registers, for comparison
foreach {side delay} {setup max hold min} {
  set path [worst_path $delay -to $starts]
  if {$path eq ""} {
    fail "no $side path into the crossbar registers"
  }
  print_path "into the crossbar" $side $path
}

puts [format "crossbar timing worst into the slices: setup %+.1f ps, hold %+.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 20.0 || $worst_hold < 0.0} {
  puts [format "crossbar finding: short of slack into the slices, setup %+.1f ps (20 ps wanted), hold %+.1f ps" $worst_setup $worst_hold]
}
puts "crossbar-report done routed"
