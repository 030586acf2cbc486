# Routing: global route, timing at global route, antenna check, detailed route
source flow/platform.tcl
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
# The routes change wire loads by tens of picoseconds against placement estimates, so setup
# is repaired again and the changed nets rerouted. Hold is not repaired here, because its
# repair under incremental routing ran for over ten minutes on 1,700 endpoints, so what
# remains is left to an ECO on the extracted parasitics.
global_route -start_incremental
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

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
detailed_route -output_drc $build_dir/reports/route_drc.rpt -save_guide_updates -verbose 1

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
