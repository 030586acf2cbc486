# Hand-off views of the finished block for one corner and mode
# VIEW_CORNER is ss, tt or ff and VIEW_MODE func or shift. Each corner is written in a session
# of its own: with several corners loaded, the fast view would take the slow corner's
# clock-to-output delays and hide hold misses at the top.
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set corner_name [dict get {ss SS tt TT ff FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib [concat [stdcell_libs $corner_name] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $view_mode
read_sdc $sdc_file
read_spef $build_dir/final.spef

# The constraints as timed, with the port budgets' clock latencies written out, for the
# chip's timing of this mode
write_sdc $view_dir/kirkbean_corr_$view_mode.sdc

if {$view_mode eq "func"} {
  # The clock ports' driving cell would be counted into every arc of the model; the chip's
  # clock tree drives these pins, so the model takes the strongest buffer there.
  set_driving_cell -lib_cell BUFx24_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
  write_timing_model -library_name kirkbean_corr_$corner -cell_name kirkbean_corr \
    $view_dir/kirkbean_corr_$corner.lib
}

if {$corner eq "tt" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/kirkbean_corr.lef
  write_verilog $view_dir/kirkbean_corr.v
}
