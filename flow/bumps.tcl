# Bump pads

# The package lands one array of 16 um pads at a 50 um pitch, whatever their
# nets, and a pad is used only where it lies wholly over the L. BUMP_ANCHOR
# is the centre of the array's first site from the die's lower-left corner,
# and BUMP_RAILS gives the rail of each used site. Each pad feeds the M9
# straps of its rail under it, which become the block's supply pins there.
#
# A 50 um array leaves room for only two pads over the north arm of either
# outline, so each rail must have at least one pad over each arm, a pad
# counting for the arm that holds its centre. An arm without a pad of a rail
# would take that rail's whole current across the inside corner.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pad 16.0
set pitch 50.0
set m9 [$tech findLayer M9]

if {![info exists ::env(BUMP_ANCHOR)]} {
  error "BUMP_ANCHOR is not set"
}
lassign $::env(BUMP_ANCHOR) x_anchor y_anchor

# BUMP_RAILS gives the rail of each kept site, row by row from the south and
# west to east in each row.
set rails $::env(BUMP_RAILS)
foreach rail $rails {
  if {$rail ni {VDD VSS}} {
    error "BUMP_RAILS holds $rail, not VDD or VSS"
  }
}
set site 0

# arms as {x0 y0 x1 y1}
set arms [dict create \
  south [list 0 0 $width [expr {$height / 2}]] \
  north [list 0 [expr {$height / 2}] [expr {$width / 2}] $height]]

# straps of each rail on M9
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
  }
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict set bterms $rail $bterm
  dict set counts $rail [dict create south 0 north 0]
  dict set kept $rail 0

  set straps {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  dict set rail_straps $rail $straps
}

# sites of the array, row by row
for {set y $y_anchor} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
  for {set x $x_anchor} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    set x0 [expr {$x - $pad / 2}]
    set y0 [expr {$y - $pad / 2}]
    set x1 [expr {$x + $pad / 2}]
    set y1 [expr {$y + $pad / 2}]

    # wholly over the L: inside the die and clear of the notch
    if {$x0 < 0 || $y0 < 0 || ($x1 > $width / 2 && $y1 > $height / 2)} {
      continue
    }
    if {$site >= [llength $rails]} {
      error "BUMP_RAILS names [llength $rails] rails, and the array has more sites"
    }
    set rail [lindex $rails $site]
    incr site
    dict for {arm area} $arms {
      lassign $area ax0 ay0 ax1 ay1
      if {$x >= $ax0 && $y >= $ay0 && $x < $ax1 && $y < $ay1} {
        dict set counts $rail $arm [expr {[dict get $counts $rail $arm] + 1}]
      }
    }
    dict incr kept $rail

    set bpin [odb::dbBPin_create [dict get $bterms $rail]]
    foreach strap [dict get $rail_straps $rail] {
      lassign $strap sx0 sy0 sx1 sy1
      set bx0 [expr {max($sx0, round($x0 * $dbu))}]
      set by0 [expr {max($sy0, round($y0 * $dbu))}]
      set bx1 [expr {min($sx1, round($x1 * $dbu))}]
      set by1 [expr {min($sy1, round($y1 * $dbu))}]
      if {$bx0 < $bx1 && $by0 < $by1} {
        odb::dbBox_create $bpin $m9 $bx0 $by0 $bx1 $by1
      }
    }
    $bpin setPlacementStatus FIRM
    puts [format "Bumps: %s pad at (%g, %g) um" $rail $x $y]
  }
}
if {$site != [llength $rails]} {
  error "BUMP_RAILS names [llength $rails] rails for $site sites"
}

set failed 0
foreach rail {VDD VSS} {
  puts [format "Bumps: %s on the array anchored at (%g, %g) um, %d pads, %d over the south arm, %d over the north arm" \
    $rail $x_anchor $y_anchor [dict get $kept $rail] [dict get $counts $rail south] [dict get $counts $rail north]]
  dict for {arm count} [dict get $counts $rail] {
    if {$count < 1} {
      puts "Error: $rail has no whole pad over the $arm arm"
      set failed 1
    }
  }
}
if {$failed} {
  error "bump map leaves a rail without a pad over an arm"
}
