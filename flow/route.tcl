# Routing: global route, repair on its parasitics, detailed route, extraction
source flow/platform.tcl
source flow/modes.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
set block [ord::get_db_block]

# Global route
# Signals stay on M2 to M7 and the clock on M4 to M7. The M7 reservation is in the floorplan
# as obstructions, which the router honours, and nothing is routed above M7.
set_global_routing_layer_adjustment M2-M7 0.25
# Overflow left after the congestion iterations stops the stage (GRT-0116), and the
# congestion report then shows where.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt \
  -verbose

# Timing at global route
estimate_parasitics -global_routing
set report_file $build_dir/reports/route.txt
tee -quiet -file $report_file {puts "Global route: no overflow after congestion iterations"}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_tns -min}

# Repair on global-route parasitics
# Everything that the routed block needs is repaired here, so that the one detailed route
# leaves only threshold-voltage swaps. The margins cover the difference to sign-off's
# extraction, measured on route-8's netlist: a fresh global route of its finished block read
# setup at most 14.9 ps and hold at most 32.9 ps more optimistic than sign-off on endpoints
# within 60 and 30 ps of a miss (99% within 8.7 and 12.1 ps), and sign-off's slew was up to
# 1.4 times the estimate on 95% of pins over 200 ps. The same global route of its routed
# block before the ECO read 82 ps of setup optimism on about 40 endpoints in the replica
# generator, whose logic sits on both sides of the state RAM; the swap stage and, past it,
# the wire ECO take what the margin leaves. Splits of clock and scan enable nets, which the
# ECO made on the database, are made at the tree stage instead: the resizer stops with
# EST-0104 when it runs after such edits in a session whose parasitics come from the global
# route.
# The hold margin is lower than the measured tail, because each ps of it costs hold cells on
# the thousands of register-to-register paths that sit near zero: on route-8's placement
# with this tree, a margin of 10 ps took 1,217 cells here and 5 ps took 755 (trials g10 and
# g5). The swap stage slows a cell of each hold miss that the tail leaves.
set setup_margin 20
set hold_margin 5
set slew_margin 25

# Slew, setup and hold
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set instance_count [llength [$block getInsts]]
global_route -start_incremental
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $setup_margin
set setup_count [expr {[llength [$block getInsts]] - $instance_count}]

# Hold in both modes, keeping the setup margin on every path that it delays
rename repair_timing repair_timing_unguarded
proc repair_timing {args} {
  global setup_margin
  if {"-hold" in $args} {
    lappend args -setup_margin $setup_margin
  }
  repair_timing_unguarded {*}$args
}
set instance_count [llength [$block getInsts]]
repair_hold_both_modes $hold_margin 10
rename repair_timing {}
rename repair_timing_unguarded repair_timing
set hold_count [expr {[llength [$block getInsts]] - $instance_count}]

# Cells that were there keep their places; only new and resized cells are legalised.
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
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

tee -quiet -append -file $report_file [list puts "\nRepair at global route: cells added by slew and setup repair $setup_count, by hold repair $hold_count"]
estimate_parasitics -global_routing
tee -quiet -append -file $report_file {puts "\nAfter repair at global route"}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_tns -min}
tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_file {report_checks -path_delay max -corner ss -group_path_count 3}
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 3}

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected to be empty; it
# stays here so that a rule added to the LEF is not missed.
tee -quiet -append -file $report_file {check_antennas}

# Detailed route
# The first passes' violations are kept, one report an iteration, to show where the router
# struggles.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1

[odb::dbStringProperty_find $block flow_stage] setValue route
write_db $build_dir/route.odb

set drc_file [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
tee -quiet -append -file $report_file [list puts "\nDetailed route: $violations violations"]

# Timing on extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef -corner ss $build_dir/route.spef
read_spef -corner ff $build_dir/route.spef
tee -quiet -append -file $report_file {puts "\nDetailed route, extracted"}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_tns -min}
tee -quiet -append -file $report_file {report_checks -path_delay max -corner ss -group_path_count 3}
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 3}
