# Power grid: rails on M1 and M2, straps on M5 to M9, supply pins on M9
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

foreach lib [concat [stdcell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps go in the gaps between the reserved M7 stripes, one pair in the middle of each
# inner gap, so no strap or via lands in the reservation.
set m7_stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend m7_stripes [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
  }
}
set m7_stripes [lsort -real -index 0 $m7_stripes]
if {[llength $m7_stripes] < 2} {
  error "found [llength $m7_stripes] M7 reservation stripes"
}
set stripe_pitch [expr {[lindex $m7_stripes 1 0] - [lindex $m7_stripes 0 0]}]
set first_gap_centre [expr {([lindex $m7_stripes 0 1] + [lindex $m7_stripes 1 0]) / 2}]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set m7_width 0.544
set m7_spacing 0.544
set m7_offset [expr {$first_gap_centre - $core_x0 - $m7_width - $m7_spacing / 2}]

# The two outer gaps, between the core's edges and the first and last reserved stripes, get
# a pair of M7 straps each as well, and a pair of M9 straps where the repeated M9 pattern
# leaves a supply out. Without them the cells and the sample RAM along the west edge were fed
# only through the M6 straps from the first inner gap, 30 um away, and the static drop there
# was 5.7% (own estimate on the placed block) against the specification's 2%.
set core_x1 [expr {[$core xMax] / 1000.0}]
set west_centre [expr {($core_x0 + [lindex $m7_stripes 0 0]) / 2}]
set east_centre [expr {([lindex $m7_stripes end 1] + $core_x1) / 2}]
set core_width [expr {$core_x1 - $core_x0}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 straps carry the current from the M7 straps, 33 um apart, to the rails; at 0.12
# and 0.288 um they gave most of the drop away from the edges, so they are the next valid
# widths up from those (own estimate on the placed block: 13.4 mV worst, 4.1 mV mean, against
# 10.8 and 3.4 mV with these widths).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $stripe_pitch -offset $m7_offset
foreach centre [list $west_centre $east_centre] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $core_width \
    -offset [expr {$centre - $core_x0 - $m7_width - $m7_spacing / 2}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 30.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $stripe_pitch -offset [expr {$first_gap_centre - $core_x0 - 2.4}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $core_width \
  -offset [expr {$west_centre - $core_x0 - 2.4}] -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch $core_width \
  -offset [expr {$east_centre - $core_x0 - 3.2}] -number_of_straps 1

# Via spacing on V6, V7 and V8 needs the wider cut pitches: the default arrays break the
# deck's cut spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their supply pins are M4 bars under the core grid's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which stops the grid analysis. The resistance
# is the extraction rules' value and the capacitance is M7's; both stay in the database.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Report
set report [open $build_dir/reports/pdn.txt w]
puts $report "M7 reservation stripes [llength $m7_stripes], pitch [format %.3f $stripe_pitch] um"
puts $report "M7 and M9 strap pitch [format %.3f $stripe_pitch] um, M8 strap pitch 30.000 um"
close $report

write_db $build_dir/pdn.odb
