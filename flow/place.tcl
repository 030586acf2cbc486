# Placement: repair and legal placement after global placement
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/global_place.odb
read_sdc $sdc_file
set_flow_parasitics

# Repair and legal placement
# repair_design leaves constant nets alone. The test controls are constant in both modes, so
# the scan enable net to every scan flop and the scan input wires would stay unbuffered; their
# case analysis is lifted for the repair only.
estimate_parasitics -placement
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
# Every port that switches gets a buffer of its own beside its pin, which sign-off's
# electrical check asks for; the clock ports are left to the tree's root buffers.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
if {$mode eq "func"} {
  set_case_analysis 0 $test_inputs
} else {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}
detailed_placement
optimize_mirroring
check_placement -verbose

[odb::dbStringProperty_find [ord::get_db_block] flow_stage] setValue place
write_db $build_dir/place.odb

# Reports, ideal clocks
estimate_parasitics -placement
set report_file $build_dir/reports/place.txt
tee -quiet -file $report_file {report_design_area}
tee -quiet -append -file $report_file {report_cell_usage}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_file {report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded}
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 2}

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $build_dir/reports/place.png
