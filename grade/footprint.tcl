# Notch keep-out and pins, with every pin where release 1.1 has it

# The release's footprint places the pins by its own netlist, which puts
# some in other slots for the grade's netlist. The grade must drop into
# release 1.1's place, so each pin is then moved to its release 1.1 shape.
source [file join $::env(DESIGN_DIR) footprint.tcl]
source [file join $::env(GRADE_DIR) pins.tcl]

# place_pin fixes each pin, and release 1.1 has them placed
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "FIXED" && [$bterm getSigType] ni {POWER GROUND}} {
      $bpin setPlacementStatus PLACED
    }
  }
}
