# Wire ECO on the routed block, for the misses that the swap stage left: slew, setup and hold
# repaired on extracted parasitics, and an incremental global route of the nets that changed;
# eco_route.tcl routes the block again
source flow/platform.tcl
source flow/modes.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/eco_swap.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
set block [ord::get_db_block]

# Parasitics of the routed wires, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_in.spef
read_spef -corner ss $build_dir/eco_in.spef
read_spef -corner ff $build_dir/eco_in.spef

set report_file $build_dir/reports/eco.txt
proc eco_report {title} {
  global report_file
  tee -quiet -append -file $report_file [list puts "\n$title"]
  tee -quiet -append -file $report_file {report_wns -max}
  tee -quiet -append -file $report_file {report_tns -max}
  tee -quiet -append -file $report_file {report_worst_slack -min}
  tee -quiet -append -file $report_file {report_tns -min}
  tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
close [open $report_file w]
eco_report "Routed, extracted (func, test controls held)"

# Each net's pins and their places, to find the nets that the repair changes
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

# Repair
# Clock nets first, judged on the routed wires, because their changes move every arrival
# below them. Then slew and capacitance with the test controls free, because repair_design
# leaves constant nets alone and the scan enable nets would keep their slew misses; then setup
# at SS in func, then hold at FF: in func with the scan enable and mode free, so that the
# scan shift hops are timed too, and then in shift, where the scan inputs' first hops are
# timed and the raw resets reach the reset synchronisers with a removal check. Cells that
# were there keep their places; only new and resized cells are legalised.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set instance_count [llength [$block getInsts]]
global_route -start_incremental

# A split clock net has no parasitics until it is routed, so there is one pass only.
source flow/clock_slew.tcl
lassign [repair_clock_slew $block 70.0 ecosplit 1 {}] slew_upsized slew_split slew_left
tee -quiet -append -file $report_file [list puts "\nClock drivers upsized for slew $slew_upsized, nets split $slew_split; nets over 70 ps at SS before the change: [llength $slew_left]"]

# Wire-bound slew (eco_split.tcl). Clock pins: sign-off's limit is 60 ps at TT, and a clock pin
# read 0.88 to 0.96 times its SS slew at TT in run route-4, so 52 ps at SS leaves about 10 ps
# for the route that follows. Signal pins: Liberty's limit is 320 ps; in run route-4, scan
# enable nets that the ECO left alone read up to 13% more at sign-off than on the route
# stage's extraction, and one that it changed 14% more, so nets over 240 ps (75% of the
# limit) are split.
source flow/eco_split.tcl
set clock_splits [eco_split_clock_pins $block 52.0 10 ecoleaf 0]
tee -quiet -append -file $report_file [list puts "\nClock nets split for register or macro clock pins over 52 ps at SS past a gap over 10 um (net, gap in um, sinks moved of sinks, slowest pin in ps): [llength $clock_splits]"]
foreach line $clock_splits {
  tee -quiet -append -file $report_file [list puts "  $line"]
}

set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set held_nets [eco_split_held_nets $block]
unset_case_analysis $test_inputs
set net_splits [eco_split_slow_nets $block 240.0 16 $held_nets ecofan 0]
tee -quiet -append -file $report_file [list puts "\nNets held by the test controls split for pins over 240 ps (net, sinks moved of sinks, slowest pin in ps): [llength $net_splits]"]
foreach line $net_splits {
  tee -quiet -append -file $report_file [list puts "  $line"]
}
# The whole-block route that follows lays the wires again: in run route-3 a net that this
# repair had left under the limit came out at 349.5 ps (9% over 320) on the new wires, so the
# margin here is 20%.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_inputs

# repair_design plans its buffers on estimated wires and leaves some nets over the limit on
# their routed ones (eco_split.tcl). Functional nets that it did not change and that still
# read over its own target (80% of 320 ps) get a repeater ahead of their far sinks.
set repaired $held_nets
dict for {name pins} [net_signatures $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set repaired $name 1
  }
}
set wire_splits [eco_split_wire_bound $block 256.0 10 3 30.0 $repaired BUFx4_ASAP7_75t_L ecowire 0]
tee -quiet -append -file $report_file [list puts "\nFunctional nets given a repeater for pins over 256 ps (net, repeater beside the driver or among the sinks, gap in um, sinks moved of sinks, slowest pin in ps, worst setup slack of the moved sinks in ps): [llength $wire_splits]"]
foreach line $wire_splits {
  tee -quiet -append -file $report_file [list puts "  $line"]
}
repair_timing -setup -setup_margin 5

# The hold cells go in before the route that follows, which took setup from 0 to -25 ps in
# route-4, behind a delay cell of this pass; the hold pass keeps 30 ps of setup slack on
# every path that it delays.
rename repair_timing repair_timing_unguarded
proc repair_timing {args} {
  if {"-hold" in $args} {
    lappend args -setup_margin 30
  }
  repair_timing_unguarded {*}$args
}
repair_hold_both_modes 10 10
rename repair_timing {}
rename repair_timing_unguarded repair_timing

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set added [expr {[llength [$block getInsts]] - $instance_count}]

# Wires taken off
# Detailed routing of only the changed nets, with the other wires kept, crashed the router
# with signal 11 three times, the last time with the nets of every neighbour of a new or
# resized cell rerouted too, at 8 threads. Every signal wire is taken off instead, and the
# router lays the whole block again from the incremental global route, as in the route stage.
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
tee -quiet -append -file $report_file [list puts "\nECO: $added instances added, $changed nets changed"]

# The detailed route runs in a session of its own (eco_route.tcl) on this database and its
# guides, without the parasitics of both corners, which took this session to 40 GB.
write_guides $build_dir/eco.guide
write_db $build_dir/eco_repair.odb
