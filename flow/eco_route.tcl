# ECO, second part: detailed route of the whole block from the repair's guides, then timing
source flow/platform.tcl
source flow/modes.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/eco_repair.odb
read_guides $build_dir/eco.guide
set block [ord::get_db_block]
set report_file $build_dir/reports/eco.txt

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set drc_file [open $build_dir/reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
tee -quiet -append -file $report_file [list puts "Detailed route after the ECO: $violations violations"]
if {$violations > 0} {
  error "detailed route after the ECO left $violations violations"
}

[odb::dbStringProperty_find $block flow_stage] setValue eco_routed
write_db $build_dir/eco_routed.odb

# Timing on the new extraction, in both modes
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
read_spef -corner ss $build_dir/eco_routed.spef
read_spef -corner ff $build_dir/eco_routed.spef

proc eco_report {title} {
  global report_file
  tee -quiet -append -file $report_file [list puts "\n$title"]
  tee -quiet -append -file $report_file {report_wns -max}
  tee -quiet -append -file $report_file {report_tns -max}
  tee -quiet -append -file $report_file {report_worst_slack -min}
  tee -quiet -append -file $report_file {report_tns -min}
  tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
eco_report "After the ECO, extracted (func)"
tee -quiet -append -file $report_file {report_checks -path_delay max -corner ss -group_path_count 3}
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 3}
set ::SIGNOFF_MODE shift
read_sdc $sdc_file
clear_func_reset_exceptions
eco_report "After the ECO, extracted (shift)"
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 3}
