# ECO, third part: register and macro clock pins that the ECO's route left on a trunk net
# The tree builder hangs a few register clock pins directly on a net of the trunk, among the
# inputs of the next level's buffers. The ECO's clock splits add copies of those buffers to
# the same net, and the whole-block route after the ECO lays its wires again, so such a pin
# can end up over the clock pin slew limit with nothing left to mend it: in run route-7 the
# totals bank 2 chip enable register's clock pin sat on clknet_2_2_0_clk_regs beside 13
# buffer inputs (two of them the ECO's copies) and read 81.6 ps at SS on the ECO's extraction
# and 75.8 ps at TT at sign-off, against 60. A swap of the driver's flavour cannot cure it
# (the driver was already SLVT). This stage moves each register or macro clock pin over the
# target on a net that also drives tree buffers to the nearest leaf net below that same net,
# which is where its neighbours are clocked, if its paths have room for the leaf's delay. A
# data input whose hold slack at FF would fall under the room gets one of the kit's delay
# cells (HB4xp67, as the ECO's hold repair uses), if its setup slack allows. The tree's dummy
# loads (input-only buffers) are not register or macro pins and stay. With no pin to move,
# the database passes through unchanged; otherwise eco_clock_route.tcl routes the block again.
# A detailed route of only the changed nets, with every other wire kept, was tried on route-7's
# block: its first pass swept the whole block (15 minutes at 11 threads, 31 GB) and the
# router stopped with DRT-1231 (a pin without an access point) on a scan enable pin of an
# untouched register, after 20 minutes; with that net's wires taken off too, it stopped again
# on another scan enable pin in its third pass, after 41 minutes. So every signal wire is
# taken off, as in the ECO, and the router lays the block again from the global route.
source flow/platform.tcl
source flow/modes.tcl
source flow/eco_split.tcl
source $platform_dir/liberty_suppressions.tcl

# Sign-off's limit is 60 ps at TT, which a clock pin reads at 0.88 to 0.96 of its SS slew
# (run route-4); a pin at 60 ps at SS is within the limit.
set target 60.0
# Room that a moved pin's paths keep beyond the leaf's delay, in ps
set setup_room 30.0
set hold_room 10.0
# The delay cell for an input that loses its hold room, with what it takes at SS at most
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cell_ff 34.0
set hold_cell_ss 200.0

read_timing_views
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_parasitics
set block [ord::get_db_block]
read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef

set report_file $build_dir/reports/eco_clock.txt
close [open $report_file w]
proc note {line} {
  global report_file
  set file [open $report_file a]
  puts $file $line
  close $file
  puts $line
}

proc pin_of {iterm} {
  return [eco_split_pin $iterm]
}

proc worst_slack {pins min_max corner} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Register and macro clock pins over the target, on clock nets with and without tree pins
set candidates {}
set moves {}
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set tree_iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [eco_split_is_tree_pin $iterm]} {
      lappend tree_iterms $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [eco_split_is_tree_pin $iterm]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]
        || [string match ICG* $master]} {
      continue
    }
    set slew [get_property [pin_of $iterm] slew_max]
    if {$slew <= $target} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength $tree_iterms] == 0} {
      lappend left [format "%s %.1f on a leaf net %s" $name $slew [$net getName]]
      continue
    }
    # Leaf nets below this net: outputs of its tree pins that drive no tree pin themselves
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach tree_iterm $tree_iterms {
      set inst [$tree_iterm getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set leaf [$output getNet]
        set is_leaf 1
        foreach sink [$leaf getITerms] {
          if {![$sink isOutputSignal] && [eco_split_is_tree_pin $sink]} {
            set is_leaf 0
          }
        }
        if {!$is_leaf} {
          continue
        }
        lassign [$output getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $output
        }
      }
    }
    if {$best eq ""} {
      lappend left [format "%s %.1f on %s: no leaf net below it" $name $slew [$net getName]]
      continue
    }
    # The leaf's delay at SS and at FF, and the room of the pin's paths: setup from its
    # outputs at SS, and hold at each data input at FF
    set leaf_net [$best getNet]
    set here_ss [get_property [pin_of $iterm] arrival_max_rise]
    set here_ff [get_property [pin_of $iterm] arrival_min_rise]
    set there_ss {}
    set there_ff {}
    foreach sink [$leaf_net getITerms] {
      if {![$sink isOutputSignal]} {
        lappend there_ss [get_property [pin_of $sink] arrival_max_rise]
        lappend there_ff [get_property [pin_of $sink] arrival_min_rise]
      }
    }
    set delay_ss [expr {[tcl::mathfunc::max {*}$there_ss] - $here_ss}]
    set delay_ff [expr {[tcl::mathfunc::min {*}$there_ff] - $here_ff}]
    set inst [$iterm getInst]
    set outputs {}
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}
          || [[$other getMTerm] getName] eq [[$iterm getMTerm] getName]} {
        continue
      }
      if {[$other isOutputSignal]} {
        lappend outputs [pin_of $other]
      } elseif {[[$other getNet] getSigType] ne "CLOCK"} {
        lappend inputs [pin_of $other]
      }
    }
    set setup [worst_slack $outputs max ss]
    set line [format "%s %.1f from %s to %s (driver %s, %.1f um), leaf delay %.1f ps at SS and %.1f at FF, setup from it %.1f ps" \
                $name $slew [$net getName] [$leaf_net getName] [[$best getInst] getName] \
                [expr {$best_distance / 1000.0}] $delay_ss $delay_ff $setup]
    lappend candidates [list $iterm $net $leaf_net $line $delay_ss $delay_ff $setup $inputs]
  }
}

# Hold and setup at the candidates' data inputs: func, then shift (where the scan inputs'
# hops are timed), each as sign-off times it
proc slack_of {pin property} {
  set slack [get_property $pin $property]
  if {$slack eq "" || $slack > 1e20} {
    return 1e9
  }
  return $slack
}
set input_hold [dict create]
set input_setup [dict create]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set ::SIGNOFF_MODE shift
    read_sdc $sdc_file
    clear_func_reset_exceptions
  }
  foreach candidate $candidates {
    foreach input [lindex $candidate 7] {
      set name [get_full_name $input]
      set hold [slack_of $input slack_min]
      set setup [slack_of $input slack_max]
      if {![dict exists $input_hold $name] || $hold < [dict get $input_hold $name]} {
        dict set input_hold $name $hold
      }
      if {![dict exists $input_setup $name] || $setup < [dict get $input_setup $name]} {
        dict set input_setup $name $setup
      }
    }
  }
}

foreach candidate $candidates {
  lassign $candidate iterm net leaf_net line delay_ss delay_ff setup inputs
  set room [expr {$setup >= $delay_ss + $setup_room}]
  set delay_pins {}
  foreach input $inputs {
    set name [get_full_name $input]
    set hold [dict get $input_hold $name]
    if {$hold >= $delay_ff + $hold_room} {
      continue
    }
    append line [format ", hold at %s %.1f ps" $name $hold]
    if {$hold + $hold_cell_ff < $delay_ff + $hold_room
        || [dict get $input_setup $name] + $delay_ss < $hold_cell_ss + $setup_room} {
      set room 0
    } else {
      lappend delay_pins $input
    }
  }
  if {!$room} {
    lappend left "$line: no room"
    continue
  }
  if {[llength $delay_pins] > 0} {
    append line ", delay cell at [llength $delay_pins] input(s)"
  }
  lappend moves [list $iterm $net $leaf_net $line $delay_pins]
}

note "Register and macro clock pins over $target ps at SS on the ECO's extraction, moved from a trunk net to the nearest leaf net below it: [llength $moves]"
foreach move $moves {
  note "  [lindex $move 3]"
}
note "Pins over the target left as they are: [llength $left]"
foreach line $left {
  note "  $line"
}

# The changed nets get new guides, and every signal wire is taken off.
set changed [dict create]
if {[llength $moves] > 0} {
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  global_route -start_incremental
  set count 0
  foreach move $moves {
    lassign $move iterm net leaf_net line delay_pins
    $iterm disconnect
    $iterm connect $leaf_net
    dict set changed [$net getName] $net
    dict set changed [$leaf_net getName] $leaf_net
    foreach input $delay_pins {
      set input_iterm [[$iterm getInst] findITerm [get_property $input lib_pin_name]]
      set data_net [$input_iterm getNet]
      dict set changed [$data_net getName] $data_net
      insert_buffer -buffer_cell $hold_cell -load_pins [list $input] \
        -buffer_name eco_clock_hold_$count -net_name eco_clock_hold_${count}_net
      set new_net [$input_iterm getNet]
      dict set changed [$new_net getName] $new_net
      incr count
    }
  }
  # Only the new delay cells are legalised
  if {$count > 0} {
    foreach inst [$block getInsts] {
      if {[dict exists $instance_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
note "Nets changed: [dict size $changed] ([join [dict keys $changed] {, }])"
write_guides $build_dir/eco_clock.guide
write_db $build_dir/eco_clock_edit.odb
