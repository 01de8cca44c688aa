# Bump map of a saved floorplan, with the array of BUMP_ANCHOR and BUMP_RAILS

read_db $::env(FLOORPLAN_ODB)
source [file join [file dirname [info script]] bumps.tcl]
