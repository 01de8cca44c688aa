# Power grid hot spots

# The base grid is uniform, and the drop under it is worst where a register
# file lies far from the bump pads of a rail: slice 0's row against the notch
# on VDD, whose nearest VDD pads sit at y = 67 um, and the two ends of the
# south arm on VSS. Such a register file, with the way to its nearest pad,
# gets a local mesh of that rail alone on M6 and M7, and each register file's
# clock tap gets short M5 straps of both rails. A second pass of the grid
# generator over the finished wires then adds the vias.
#
# The bump pads are read from the pins that bumps.tcl makes, so it runs
# first. The local straps add no M9, so the pins stay as it leaves them.

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Register files more than 35 um from every pad of a rail (centre to centre)
# see the worst drop of the block on that rail: slice 0's entry and bucket
# tables on VDD, and the tables at the two ends of the south arm on VSS.
set far [expr {round(35.0 * $dbu)}]
set pad_size [expr {round(16.0 * $dbu)}]

# Places straps of one net on a layer across a box, at a fixed pitch from the
# core's corner, where they keep a gap to every supply shape on that layer,
# and at most limit of them if it is given. A strap that crosses one of the
# boxes in shared takes only the slots of its parity, so that two rails
# whose meshes overlap share the slots there.
proc add_straps {net layer box width pitch gap {limit 0} {shared {}} {parity 0}} {
  set block [$net getBlock]
  set core [$block getCoreArea]
  lassign $box x0 y0 x1 y1
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set origin [$core xMin]
    set low $x0
    set high $x1
  } else {
    set origin [$core yMin]
    set low $y0
    set high $y1
  }
  set shapes {}
  foreach supply [$block getNets] {
    if {[$supply getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$supply getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  for {set start [expr {$origin + $pitch * int(ceil(double($low - $origin) / $pitch))}]} \
      {$start + $width <= $high} {incr start $pitch} {
    if {$vertical} {
      set strap [list $start $y0 [expr {$start + $width}] $y1]
      set keep [list [expr {$start - $gap}] $y0 [expr {$start + $width + $gap}] $y1]
    } else {
      set strap [list $x0 $start $x1 [expr {$start + $width}]]
      set keep [list $x0 [expr {$start - $gap}] $x1 [expr {$start + $width + $gap}]]
    }
    lassign $strap tx0 ty0 tx1 ty1
    if {(($start - $origin) / $pitch) % 2 != $parity} {
      set crossing 0
      foreach other $shared {
        lassign $other ox0 oy0 ox1 oy1
        if {$tx0 < $ox1 && $ox0 < $tx1 && $ty0 < $oy1 && $oy0 < $ty1} {
          set crossing 1
          break
        }
      }
      if {$crossing} {
        continue
      }
    }
    lassign $keep kx0 ky0 kx1 ky1
    set clear 1
    foreach shape $shapes {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 < $kx1 && $sx1 > $kx0 && $sy0 < $ky1 && $sy1 > $ky0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      odb::dbSBox_create $wire $layer {*}$strap STRIPE
      incr count
      if {$count == $limit} {
        break
      }
    }
  }
  return $count
}

# pad centres of each rail, in database units
foreach rail {VDD VSS} {
  dict set pads $rail {}
  foreach bpin [[$block findBTerm $rail] getBPins] {
    set box [$bpin getBBox]
    dict lappend pads $rail [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# hot areas: a far register file with its nearest pad, merged where they meet
# The notch starts at the core's inside corner.
set margin [$core xMin]
set notch_x [expr {[[$block getDieArea] xMax] / 2 - $margin}]
set notch_y [expr {[[$block getDieArea] yMax] / 2 - $margin}]
foreach rail {VDD VSS} {
  set areas {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set distance 0
    foreach pad [dict get $pads $rail] {
      lassign $pad px py
      set d [expr {hypot($px - $cx, $py - $cy)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $pad
        set distance $d
      }
    }
    if {$distance <= $far} {
      continue
    }
    lassign $nearest px py
    lappend areas [list \
      [expr {max(min([$box xMin], $px - $pad_size / 2), [$core xMin])}] \
      [expr {max(min([$box yMin], $py - $pad_size / 2), [$core yMin])}] \
      [expr {min(max([$box xMax], $px + $pad_size / 2), [$core xMax])}] \
      [expr {min(max([$box yMax], $py + $pad_size / 2), [$core yMax])}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $areas] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $areas] && !$merged} {incr j} {
        lassign [lindex $areas $i] ax0 ay0 ax1 ay1
        lassign [lindex $areas $j] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          set areas [lreplace $areas $j $j]
          lset areas $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set merged 1
        }
      }
    }
  }
  # The box of a register file in one arm and a pad in the other crosses the
  # notch, so it is cut into its part in each arm.
  set clipped {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x1 > $notch_x && $y1 > $notch_y} {
      if {$y0 < $notch_y} {
        lappend clipped [list $x0 $y0 $x1 $notch_y]
      }
      if {$x0 < $notch_x} {
        lappend clipped [list $x0 [expr {max($y0, $notch_y)}] $notch_x $y1]
      }
    } else {
      lappend clipped $area
    }
  }
  dict set hot $rail $clipped
}

# local meshes
# M7 straps every 1.28 um and M6 straps every 1.344 um, each 0.544 um wide,
# where they clear the grid's own straps by 0.3 um and 0.1 um. The mesh
# covers about 40% of M7 and M6 inside a hot area, which its routes can spare,
# since those layers are less than a third used there.
# Where the meshes of the two rails overlap, VDD takes the even slots and VSS
# the odd ones.
foreach rail {VDD VSS} parity {0 1} other {VSS VDD} {
  set net [$block findNet $rail]
  foreach area [dict get $hot $rail] {
    set m7 [add_straps $net [$tech findLayer M7] $area [expr {round(0.544 * $dbu)}] \
      [expr {round(1.28 * $dbu)}] [expr {round(0.3 * $dbu)}] 0 [dict get $hot $other] $parity]
    # M6 straps join the grid through the mesh's M7 straps, so an area that
    # has room for no M7 strap gets no mesh.
    set m6 0
    if {$m7 > 0} {
      set m6 [add_straps $net [$tech findLayer M6] $area [expr {round(0.544 * $dbu)}] \
        [expr {round(1.344 * $dbu)}] [expr {round(0.1 * $dbu)}] 0 [dict get $hot $other] $parity]
    }
    puts [format "Hot spots: %s mesh over (%.1f, %.1f) to (%.1f, %.1f) um, %d M7 and %d M6 straps" \
      $rail {*}[lmap value $area {expr {double($value) / $dbu}}] $m7 $m6]
  }
}

# clock taps
# A tap is a BUFx12f on the short rows of a channel, whose rails the core's
# M5 straps may reach at one end only. flow/cts_repair.tcl places it 2.5 um
# outside the macro edge that holds the clock pins, at their height, and
# both straps run over its body.
set m5 [$tech findLayer M5]
set width [expr {round(0.12 * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm rclk] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x [expr {[$box xMin] - round(2.5 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + round(2.5 * $dbu)}]
  }
  set y0 [expr {max([$pin yMin] - $reach, [$core yMin])}]
  set y1 [expr {min([$pin yMin] + $reach, [$core yMax])}]
  foreach rail {VDD VSS} {
    add_straps [$block findNet $rail] $m5 [list $x $y0 [expr {$x + round(0.48 * $dbu)}] $y1] $width \
      [expr {round(0.024 * $dbu)}] [expr {round(0.2 * $dbu)}] 1
    incr x [expr {round(0.48 * $dbu)}]
  }
}

# vias to the grid
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
add_pdn_connect -grid existing -layers {M2 M5}
add_pdn_connect -grid existing -layers {M5 M6}
add_pdn_connect -grid existing -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid existing -layers {M7 M8}
pdngen -dont_add_pins
