# Global placement, timing driven, then the scan chains by location
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/scan.odb
read_sdc $sdc_file
set_flow_parasitics

# The core is sized for 48% with the macros, so the cells fill about two fifths of the free
# area; a density of 0.5 spreads them over it rather than packing them in one place.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

odb::dbStringProperty_create [ord::get_db_block] flow_stage global_place
write_db $build_dir/global_place.odb
