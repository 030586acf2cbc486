# Floorplan: outline, rows, macros, pins, M7 reservation
source flow/platform.tcl

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $stdcell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [stdcell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design_top

# Outline
# The core holds the cells and the macros at 48% with width 1.4 times height. Flops are
# counted at the area of their scan twins, which replace them before placement.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set utilisation 0.48
set aspect 1.4
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# The margin keeps the die at the same aspect as the core: 4 rows top and bottom.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Macros
# Every macro pin is on its west edge in R0, so MY turns the pins east. Macros sit flush
# with a core edge because rows shorter than a tap spacing get no tap.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / 1000.0}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / 1000.0}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set sample_ram [find_macro {^u_sample_ram\.u_macro$}]
set state_ram [find_macro {^u_state_ram\.u_macro$}]
set totals_rams {}
foreach bank {0 1 2 3} {
  lappend totals_rams [find_macro "^u_totals_ram_${bank}\\.u_macro\$"]
}

# Sample RAM on the west edge, below the sample pins
set sample_y [snap [expr {$core_y0 + 0.30 * $core_height}] $row_height]
place_macro -macro_name [$sample_ram getName] -location [list $core_x0 $sample_y] -orientation MY

# State RAM west of the centre on the south edge, facing the replica generator
set state_x [snap [expr {$core_x0 + 0.20 * $core_width}] $site_width]
place_macro -macro_name [$state_ram getName] -location [list $state_x $core_y0] -orientation MY

# Totals banks in two facing pairs on the south edge, the second pair flush with the east edge
# Each pair shares a channel for its address, data and read registers.
set bank_width [macro_width [lindex $totals_rams 0]]
set bank_channel [snap 9.0 $site_width]
set pair_gap [snap 2.5 $site_width]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set totals_x0 [expr {$core_x1 - 2 * $pair_width - $pair_gap}]
foreach {bank pair side} {0 0 west 1 0 east 2 1 west 3 1 east} {
  set x [expr {$totals_x0 + $pair * ($pair_width + $pair_gap)}]
  if {$side eq "west"} {
    set orientation MY
  } else {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  }
  place_macro -macro_name [[lindex $totals_rams $bank] getName] -location [list $x $core_y0] -orientation $orientation
}

foreach inst [list $sample_ram $state_ram {*}$totals_rams] {
  $inst setPlacementStatus FIRM
}

# Tie cells
# Synthesis leaves one tie cell of each kind; each load gets its own beside it instead.
repair_tie_fanout */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout */TIEHIx1_ASAP7_75t_L/H

# Rows, keep-outs and taps
set macro_halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Samples, clock and reset enter on the west edge just above the sample RAM; the stream and
# the interrupt leave on the east edge above the banks; the ring is on the north edge and scan
# on the south edge, between the state RAM and the banks.
set sample_top [expr {$sample_y + [macro_height $sample_ram] + $macro_halo}]
set bank_top [expr {$core_y0 + [macro_height [lindex $totals_rams 0]] + $macro_halo}]
set state_east [expr {$state_x + [macro_width $state_ram] + $macro_halo}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -group -order -region left:[expr {$sample_top + 2}]-[expr {$sample_top + 12}] \
  -pin_names [port_names {clk rst_n smp_valid smp_i[*] smp_q[*]}]
set_io_pin_constraint -group -order -region right:[expr {$bank_top + 2}]-[expr {$core_y1 - 2}] \
  -pin_names [port_names {axis_tdata[*] axis_tvalid axis_tlast axis_tready epoch_irq}]
set_io_pin_constraint -group -order \
  -region top:[expr {$core_x0 + 0.25 * $core_width}]-[expr {$core_x0 + 0.75 * $core_width}] \
  -pin_names [port_names {ring_clk ring_rst_n ring_node_id[*] ring_in_valid ring_in_first ring_in_data[*] ring_out_valid ring_out_first ring_out_data[*]}]
set_io_pin_constraint -group -order -region bottom:[expr {$state_east + 2}]-[expr {$totals_x0 - 3}] \
  -pin_names [port_names {scan_en scan_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# M7 reservation
# A third of the M7 tracks belong to the chip: vertical blockages in evenly spaced stripes,
# each a third of the stripe pitch wide. The pitch stays under 36 um, so the M7 and M9 straps
# in the gaps keep the 40 um strap pitch.
set m7 [[ord::get_db_tech] findLayer M7]
set stripe_count [expr {int(ceil($die_width / 36.0))}]
set stripe_pitch [expr {$die_width / $stripe_count}]
set stripe_width [expr {$stripe_pitch / 3.0}]
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set x_centre [expr {($stripe + 0.5) * $stripe_pitch}]
  odb::dbObstruction_create $block $m7 \
    [ord::microns_to_dbu [expr {$x_centre - $stripe_width / 2}]] 0 \
    [ord::microns_to_dbu [expr {$x_centre + $stripe_width / 2}]] [ord::microns_to_dbu $die_height]
}

# Report
set report [open $build_dir/reports/floorplan.txt w]
puts $report "standard cell area (scan flops) [format %.1f $cell_area] um2"
puts $report "macro area [format %.1f $macro_area] um2"
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "utilisation [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
foreach inst [list $sample_ram $state_ram {*}$totals_rams] {
  set box [$inst getBBox]
  puts $report "[$inst getName] [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
close $report

write_db $build_dir/floorplan.odb
