# Finish: fill, final checks, database, DEF, netlist and picture of the routed block
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
set block [ord::get_db_block]

# Fill
# Plain fillers in every threshold flavour, because a gap takes the implant of its neighbours.
# The decap cells are left out: their M1 shapes can break spacing to the routed wires.
set fillers {}
foreach {vt tag} $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

# Checks
set report_file $build_dir/reports/finish.txt
tee -quiet -file $report_file {check_placement -verbose}
tee -quiet -append -file $report_file {check_antennas}
tee -quiet -append -file $report_file {check_power_grid -net VDD}
tee -quiet -append -file $report_file {check_power_grid -net VSS}

# Views
# The database and the DEF are written before extraction, which drops the router's patches.
[odb::dbStringProperty_find $block flow_stage] setValue final
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $build_dir/reports/final.png

# Timing on extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
tee -quiet -append -file $report_file {report_design_area}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_tns -min}
tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_file {report_checks -path_delay max -corner ss -group_path_count 3}
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 3}
