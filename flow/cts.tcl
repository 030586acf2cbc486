# Clock tree: the trunk to the clock gates, a tree under each gate, macros on the register tree
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_views
read_db $build_dir/place.odb
read_sdc $sdc_file
set_flow_parasitics
set block [ord::get_db_block]

# Macro clock pins
# The tree builder gives the SRAMs a tree of their own, which clocks them well ahead of their
# registers and costs hold buffers on every address and data pin. Their clock pins are taken
# off before the tree and joined to the nearest leaf net of the ungated tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Tree
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
  -repair_clock_nets

# Macros onto the register tree
# A leaf net is one that a tree buffer drives and that reaches a register before any other
# buffer. Nets that reach only clock gates are left out, because they arrive early.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set has_sink 1
      }
    }
    if {$has_sink && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

set report_lines {}
foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend report_lines "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], driver [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
estimate_parasitics -placement

set report_file $build_dir/reports/cts.txt
tee -quiet -file $report_file {report_clock_skew -setup}
tee -quiet -append -file $report_file {report_clock_skew -hold}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_tns -min}

# Timing repair, setup at SS and hold at FF
# The hold margin covers the difference to the extracted sign-off timing. The test controls
# are lifted for the hold repair only, as in placement, so that the scan shift paths from each
# flop to the next one's scan input are repaired too.
set instance_count [llength [$block getInsts]]
repair_timing -setup -setup_margin 10
set setup_buffers [expr {[llength [$block getInsts]] - $instance_count}]

set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
set instance_count [llength [$block getInsts]]
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[llength [$block getInsts]] - $instance_count}]
if {$mode eq "func"} {
  set_case_analysis 0 $test_inputs
} else {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

detailed_placement
check_placement -verbose

[odb::dbStringProperty_find $block flow_stage] setValue cts
write_db $build_dir/cts.odb

# Reports
# Clock arrival at every register and every macro clock pin, at each corner
estimate_parasitics -placement
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set macro_pins {}
foreach {iterm root} $macro_clock_pins {
  lappend macro_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set report [open $report_file a]
puts $report "\nMacro clock pins"
foreach line $report_lines {
  puts $report "  $line"
}
puts $report "\nInstances added by setup repair $setup_buffers, by hold repair $hold_buffers"
puts $report "\nClock arrival in ps (registers: min, mean, max; macro clock pins: min, max)"
foreach clock [dict keys $latencies] {
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-8s %-2s registers %5d  %6.1f %6.1f %6.1f  skew %5.1f" $clock $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set macro_times {}
    foreach pin $macro_pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival $clock $corner]} {
        lappend macro_times [expr {1e12 * [dict get $arrival $clock $corner]}]
      }
    }
    if {[llength $macro_times] > 0} {
      append line [format "  macros %d  %6.1f %6.1f" [llength $macro_times] \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    puts $report $line
  }
}
close $report

tee -quiet -append -file $report_file {report_cell_usage}
tee -quiet -append -file $report_file {report_wns -max}
tee -quiet -append -file $report_file {report_tns -max}
tee -quiet -append -file $report_file {report_worst_slack -min}
tee -quiet -append -file $report_file {report_tns -min}
tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_file {report_checks -path_delay max -corner ss -group_path_count 3}
tee -quiet -append -file $report_file {report_checks -path_delay min -corner ff -group_path_count 3}
