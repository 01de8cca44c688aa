# Power grid

# The grid is uniform over the L and stops at its edges, so nothing of it
# lies over the notch. M1 and M2 rails follow the rows, M5 and M6 straps
# carry the supply across the arms, and M8 and M9 straps take it from the
# bumps down through M7.
#
# M8 and M9 carry only power and are thin (0.4 ohm a square), so both are
# drawn as densely as the rules allow: a strap is at most 2 um wide and
# keeps 1 um from its neighbours, so 2 um straps repeat every 6 um in pairs
# and each rail takes a third of the layer, so a 16 um bump pad covers 4 to
# 6 um of its rail's M9 straps wherever it lies. M7 keeps narrow straps
# every 10 um, since it also carries signals.

# offsets count from the core's corner, inside the die's by the core margin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset [expr {6.728 - $margin}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [expr {7.0 - $margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register files: M5 straps over their M4 rails, M7 straps over the macro
# Each register file draws about 10 mA at sign-off's power, and the core's
# M7 straps miss some of them, those at the die's edges and at the notch in
# particular. Two M7 straps of each rail over every macro keep the M6 runs
# short. The halo stays inside the rows' own halo of 2 um, so the core
# straps still reach the rails that run beside a macro.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.552 -pitch 1.344 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
