# Threshold-voltage swaps on the routed block, which change no wire
# A cell of the kit's three flavours has one layout but for its implant layers, so a swap
# between flavours needs no further route. On the extraction of the routed block (the route
# stage's, or the wire ECO's when it ran), this stage
#  - speeds up the driver of a clock net whose slowest sink is over the tree's target,
#  - speeds up the driver of a net with a pin over the slew target (RVT, LVT, SLVT),
#  - speeds up cells of a setup miss's data path, one flavour at a time, until the endpoint
#    meets the setup guard,
#  - slows one cell of a hold miss's data path by one flavour (SLVT, LVT, RVT), launching
#    register included; func and shift in turn.
# A slowed cell keeps its swap only if the setup slack at each of its outputs stays at the
# guard or no worse than before, a faster one only if the hold slack at each of its outputs
# does so at the hold target; a clock driver only if no more endpoints miss in either check.
# Hold cells keep their flavour. The stage writes no new route; finish fills.
source flow/platform.tcl
source flow/modes.tcl
source flow/clock_slew.tcl
source $platform_dir/liberty_suppressions.tcl

# Margins, in ps, against OpenROAD's extraction. In run route-3 the ECO's extraction and
# sign-off's gave the same worst func hold (-0.12 ps) and sign-off's setup was 12 ps better.
set hold_target 3.0
set setup_guard 5.0
set slew_limit 320.0
set slew_target 310.0
set clock_slew_target 70.0
set max_rounds 6

read_timing_views
set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "route"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "eco_swap"}]
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -corner ss $build_dir/$input.spef
read_spef -corner ff $build_dir/$input.spef

set report_file $build_dir/reports/[expr {$input eq "route" ? "eco_swap" : "eco_swap_after_eco"}].txt
close [open $report_file w]
proc note {line} {
  global report_file
  set file [open $report_file a]
  puts $file $line
  close $file
  puts $line
}

# Modes
# func as sign-off times it. shift with the test controls free and their own paths cut, and
# the functional inputs' hold cut, as in the flow's hold repair (flow/modes.tcl says why).
set current_mode func
proc set_mode {mode} {
  global sdc_file current_mode
  if {$mode eq $current_mode} {
    return
  }
  set test_controls [get_ports {scan_en scan_mode}]
  set functional_inputs [get_ports {smp_valid smp_i[*] smp_q[*] axis_tready ring_node_id[*]
    ring_in_valid ring_in_first ring_in_data[*]}]
  if {$mode eq "shift"} {
    set ::SIGNOFF_MODE shift
    read_sdc $sdc_file
    unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
    clear_func_reset_exceptions
    set_false_path -from $test_controls
    set_false_path -hold -from $functional_inputs
  } else {
    unset_path_exceptions -setup -from $test_controls
    unset_path_exceptions -hold -from $test_controls
    unset_path_exceptions -hold -from $functional_inputs
    set ::SIGNOFF_MODE func
    read_sdc $sdc_file
  }
  set current_mode $mode
}

# One flavour step; an empty result where there is none
proc vt_step {master direction} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $tag] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[$db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc swap_master {inst name} {
  global db
  $inst swapMaster [$db findMaster $name]
}

proc worst {min_max} {
  return [expr {1e12 * [sta::worst_slack_cmd $min_max]}]
}

# Hold misses of the present mode: each endpoint under the target with the instances of its
# data path, endpoint first, up to and with the launching register
proc hold_misses {target} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set path [$path_end path]
    set pins [$path pins]
    set instances {}
    foreach pin [lrange $pins 1 end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[get_property $pin direction] eq "output"} {
        if {[lsearch -exact $instances $inst] < 0} {
          lappend instances $inst
        }
      } elseif {[get_property $pin is_register_clock]} {
        break
      }
    }
    lappend misses [list [get_full_name [$path pin]] [expr {1e12 * [$path_end slack]}] $instances]
  }
  return $misses
}

proc endpoint_hold {pin_name} {
  return [get_property [get_pins $pin_name] slack_min]
}

# Output pins of an instance and their slacks
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc pin_slacks {pins property} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin $property]
  }
  return $slacks
}

# A guard holds when each slack is at the limit or no worse than before the swap
proc slacks_hold {before after limit} {
  foreach old $before new $after {
    if {$new < $limit && $new < $old - 0.001} {
      return 0
    }
  }
  return 1
}

set swaps {}
proc record_swap {inst from to reason} {
  global swaps
  lappend swaps [list [$inst getName] $from $to $reason]
}

# Hold: a pass lists the misses in a mode, then slows one cell of each in func, first the cell
# nearest to the endpoint whose slowing keeps the setup guard
proc hold_round {mode} {
  global hold_target
  set_mode $mode
  set misses [hold_misses $hold_target]
  if {[llength $misses] == 0} {
    return [list 0 0]
  }
  set_mode func
  set swapped 0
  foreach miss $misses {
    lassign $miss endpoint slack instances
    foreach inst $instances {
      set from [[$inst getMaster] getName]
      set to [vt_step $from slower]
      if {$to eq ""} {
        continue
      }
      if {[string match hold* [$inst getName]]} {
        continue
      }
      set pins [output_pins $inst]
      set before [pin_slacks $pins slack_max]
      set slews_before [sta::max_slew_violation_count]
      swap_master $inst $to
      if {[slacks_hold $before [pin_slacks $pins slack_max] $::setup_guard]
          && [sta::max_slew_violation_count] <= $slews_before} {
        record_swap $inst $from $to "hold $mode $endpoint [format %.2f $slack] ps"
        incr swapped
        break
      }
      swap_master $inst $from
    }
  }
  return [list [llength $misses] $swapped]
}

# Setup: cells of each miss's data path faster by one flavour, endpoint first, until the
# endpoint meets the guard
proc setup_misses {target} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set path [$path_end path]
    set instances {}
    foreach pin [lrange [$path pins] 1 end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[get_property $pin direction] eq "output"} {
        if {[lsearch -exact $instances $inst] < 0} {
          lappend instances $inst
        }
      } elseif {[get_property $pin is_register_clock]} {
        break
      }
    }
    lappend misses [list [get_full_name [$path pin]] [expr {1e12 * [$path_end slack]}] $instances]
  }
  return $misses
}

proc setup_round {} {
  global setup_guard hold_target
  set_mode func
  set misses [setup_misses $setup_guard]
  set swapped 0
  foreach miss $misses {
    lassign $miss endpoint slack instances
    set end_pin [get_pins $endpoint]
    foreach inst $instances {
      if {[get_property $end_pin slack_max] >= $setup_guard} {
        break
      }
      if {[string match hold* [$inst getName]]} {
        continue
      }
      set from [[$inst getMaster] getName]
      set to [vt_step $from faster]
      if {$to eq ""} {
        continue
      }
      set pins [output_pins $inst]
      set before [pin_slacks $pins slack_min]
      set end_before [get_property $end_pin slack_max]
      swap_master $inst $to
      if {[slacks_hold $before [pin_slacks $pins slack_min] $hold_target]
          && [get_property $end_pin slack_max] > $end_before} {
        record_swap $inst $from $to "setup $endpoint [format %.2f $slack] ps"
        incr swapped
      } else {
        swap_master $inst $from
      }
    }
  }
  return [list [llength $misses] $swapped]
}

# Signal slew: the driver of each net with a pin over the target, faster by one flavour
# The test controls are freed while the slews are read, as in the ECO's slew repair, so that
# the scan enable's nets, which sign-off checks, are read however the mode left them.
proc slew_pins {target} {
  global current_mode
  set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
  unset_case_analysis $test_inputs
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit|-+$)} [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] \
            -> pin limit slew slack]} {
      error "slew report line not read: $line"
    }
    lappend pins [list $pin $slew]
  }
  # shift, as this stage reads it, leaves the test controls free
  if {$current_mode eq "func"} {
    set_case_analysis 0 $test_inputs
  }
  return $pins
}

proc slew_round {} {
  global slew_target slew_limit block
  set_mode func
  set pins [slew_pins $slew_target]
  set drivers {}
  foreach item $pins {
    lassign $item pin_name slew
    set pin [get_pins $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  set swapped 0
  foreach inst $drivers {
    set from [[$inst getMaster] getName]
    set to [vt_step $from faster]
    if {$to eq ""} {
      continue
    }
    if {[string match hold* [$inst getName]]} {
      continue
    }
    set out_pins [output_pins $inst]
    set before [pin_slacks $out_pins slack_min]
    swap_master $inst $to
    if {[slacks_hold $before [pin_slacks $out_pins slack_min] $::hold_target]} {
      record_swap $inst $from $to "slew"
      incr swapped
    } else {
      swap_master $inst $from
    }
  }
  set_max_transition $slew_limit [current_design]
  return [list [llength $pins] $swapped]
}

# Clock slew: the driver of each clock net whose slowest sink is over the target
proc clock_slew_round {} {
  global block clock_slew_target
  set_mode func
  set over 0
  set swapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[clock_net_slew $net] <= $clock_slew_target} {
      continue
    }
    incr over
    set inst [[$net getFirstOutput] getInst]
    set from [[$inst getMaster] getName]
    set to [vt_step $from faster]
    if {$to eq ""} {
      continue
    }
    set before_min [sta::endpoint_violation_count min]
    set before_max [sta::endpoint_violation_count max]
    swap_master $inst $to
    if {[sta::endpoint_violation_count min] <= $before_min
        && [sta::endpoint_violation_count max] <= $before_max} {
      record_swap $inst $from $to "clock slew [$net getName]"
      incr swapped
    } else {
      swap_master $inst $from
    }
  }
  return [list $over $swapped]
}

proc summary {title} {
  global slew_target
  set_mode func
  set func_setup [worst max]
  set func_hold [worst min]
  set slew_list [slew_pins $slew_target]
  set_max_transition $::slew_limit [current_design]
  set func_misses [hold_misses 0.0]
  set setup_list [setup_misses 0.0]
  set_mode shift
  set shift_hold [worst min]
  set shift_misses [hold_misses 0.0]
  set_mode func
  note [format "%s: func setup %.2f ps, func hold %.2f ps, shift hold %.2f ps, pins over %.0f ps %d" \
          $title $func_setup $func_hold $shift_hold $slew_target [llength $slew_list]]
  foreach item [lrange $slew_list 0 9] {
    note "  slew [lindex $item 0] [lindex $item 1] ps"
  }
  note "  func setup misses [llength $setup_list]"
  foreach miss [lrange $setup_list 0 4] {
    note [format "    %s %.2f ps" [lindex $miss 0] [lindex $miss 1]]
  }
  foreach {mode misses} [list func $func_misses shift $shift_misses] {
    note "  $mode hold misses [llength $misses]"
    foreach miss [lrange $misses 0 4] {
      note [format "    %s %.2f ps" [lindex $miss 0] [lindex $miss 1]]
    }
  }
  set over_limit 0
  foreach item $slew_list {
    if {[lindex $item 1] > $::slew_limit} {
      incr over_limit
    }
  }
  return [expr {[llength $setup_list] + [llength $func_misses] + [llength $shift_misses] + $over_limit}]
}

# Register and macro clock pins over the limit at SS
# Sign-off's limit is 60 ps at TT, which a clock pin reads at 0.88 to 0.96 of its SS slew
# (run route-4), so 60 ps at SS is within it.
proc clock_pins_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]
          || [string match ICG* $master]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $limit} {
        lappend over [list $name $slew]
      }
    }
  }
  return $over
}

note "Threshold-voltage swaps on the extraction of $input.odb (hold target $hold_target ps, setup guard $setup_guard ps, slew target $slew_target ps, clock slew target $clock_slew_target ps at SS)"
summary "Before"
for {set round 1} {$round <= $max_rounds} {incr round} {
  lassign [clock_slew_round] clock_over clock_swapped
  lassign [slew_round] slew_over slew_swapped
  lassign [setup_round] setup_misses setup_swapped
  lassign [hold_round func] func_misses func_swapped
  lassign [hold_round shift] shift_misses shift_swapped
  note "Round $round: clock nets over $clock_over (swapped $clock_swapped), slew pins over $slew_over (drivers swapped $slew_swapped), setup misses under the guard $setup_misses (cells swapped $setup_swapped), func hold misses $func_misses (swapped $func_swapped), shift hold misses $shift_misses (swapped $shift_swapped)"
  if {$clock_swapped + $slew_swapped + $setup_swapped + $func_swapped + $shift_swapped == 0} {
    break
  }
}
set misses [summary "After"]
note "Swaps [llength $swaps]:"
foreach swap $swaps {
  note "  $swap"
}
set clock_over [clock_pins_over 60.0]
note "Register and macro clock pins over 60 ps at SS: [llength $clock_over]"
foreach item $clock_over {
  note [format "  %s %.1f ps" {*}$item]
}

# The wire ECO stage runs only where this line counts a miss.
note "Misses left after swaps: [expr {$misses + [llength $clock_over]}]"

[odb::dbStringProperty_find $block flow_stage] setValue $output
write_db $build_dir/$output.odb
