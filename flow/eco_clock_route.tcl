# ECO, third part continued: detailed route of the block again, when eco_clock.tcl changed it,
# then timing and clock pin slew on the new extraction
source flow/platform.tcl
source flow/modes.tcl
source flow/eco_split.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/eco_clock_edit.odb
set block [ord::get_db_block]
set report_file $build_dir/reports/eco_clock.txt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  read_guides $build_dir/eco_clock.guide
  detailed_route -output_drc $build_dir/reports/eco_clock_drc.rpt -verbose 1
  set drc_file [open $build_dir/reports/eco_clock_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  tee -quiet -append -file $report_file [list puts "Detailed route of the block ($unrouted nets): $violations violations"]
  if {$violations > 0} {
    error "detailed route after the clock pin patch left $violations violations"
  }
} else {
  tee -quiet -append -file $report_file [list puts "No net to route"]
}

[odb::dbStringProperty_find $block flow_stage] setValue eco_clock
write_db $build_dir/eco_clock.odb

set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_clock.spef
read_spef -corner ss $build_dir/eco_clock.spef
read_spef -corner ff $build_dir/eco_clock.spef

# Register and macro clock pins at SS on the new extraction
set worst 0.0
set worst_name ""
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [eco_split_is_tree_pin $iterm]} {
      continue
    }
    # The tree's dummy loads (buffers and inverters without a load) are not register pins
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]
        || [string match ICG* $master]} {
      continue
    }
    set slew [get_property [eco_split_pin $iterm] slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
tee -quiet -append -file $report_file [list puts [format "\nRegister and macro clock pins over 60 ps at SS: %d, worst %.1f ps (%s)" $over $worst $worst_name]]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set ::SIGNOFF_MODE shift
    read_sdc $sdc_file
    clear_func_reset_exceptions
  }
  tee -quiet -append -file $report_file [list puts "\nExtracted ($mode)"]
  tee -quiet -append -file $report_file {report_wns -max}
  tee -quiet -append -file $report_file {report_worst_slack -min}
  tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -violators}
}
