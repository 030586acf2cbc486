# Wire-bound slew on the routed block, for the ECO
# In run route-4 both of sign-off's slew misses were set by a wire's own resistance, which a
# stronger driver does not cure:
#  - a clock leaf of totals bank 1's capture clock whose nine sinks lay within 16 um of the
#    driver but one, 28.5 um away past a 24.5 um gap: 71.7 ps at TT on that pin, 20 to 26 ps on
#    the others, with the driver upsized by the ECO and made SLVT by the swap stage (route
#    stage 78.1 ps at SS, final 75.0 ps);
#  - a scan enable net of 64 loads over 46 um: 302 ps at SS on the route stage's wires, 326 at
#    SS and 343 at FF after the ECO's repair had put a repeater in front of all 64 loads and
#    the block had been routed again.
# These procedures cut such wires short: the pins past the wire move to a copy of their
# driver, with the same inputs, placed at their centre. They are judged on the routed
# extraction that the ECO reads, with the margin that the whole-block route after the ECO
# needs (a net's slew moved by up to 14% between the two routes of run route-4).

proc eco_split_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Buffers, inverters and clock gates that drive a net are pins of the clock tree, which carry
# a subtree each; the other sinks of a clock net are register and macro clock pins and the
# tree's dummy loads.
proc eco_split_is_tree_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]
      && ![string match CKINV* $master]} {
    return 0
  }
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The copy of a net's driver that takes the given sinks ({iterm x y} each), at their centre
proc eco_split_move {block net sinks name sig_type} {
  set driver [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType $sig_type
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      [$copy findITerm [$mterm getName]] connect $copy_net
    } elseif {[$iterm getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  return $copy
}

# Sinks of a net as {iterm x y slew}, sorted along the net's longer extent
proc eco_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y [get_property [eco_split_pin $iterm] slew_max]]
  }
  if {[llength $sinks] < 2} {
    return [list 1 $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  return [list $axis [lsort -integer -index $axis $sinks]]
}

proc eco_split_centre {sinks axis} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink $axis]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# The group of sorted sinks past the cut that lies farther from the driver
proc eco_split_far_group {net axis sorted cut} {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  if {abs($driver_at - [eco_split_centre $low $axis]) <= abs($driver_at - [eco_split_centre $high $axis])} {
    return $high
  }
  return $low
}

# Register and macro clock pins over the target at SS: the sinks past the widest gap along
# the net move to a copy of the driver when the slowest pin is among them, the gap is over
# gap_min and none of them is a pin of the tree. Otherwise the far half moves on a net
# without tree pins whose driver is already the largest buffer, and on other nets only the
# register and macro pins over the target move. A half split
# shifts the arrival of half the pins (the sample writer's port registers among them on one
# such leaf). A first version also moved the far half of a
# net's sinks, tree pins included: on route-4's block it split 12 nets, and the subtrees it
# moved (a clock gate's padding chain among them) reached the sequencer's access clock 48 ps
# and the replica generator's state clock 25 ps later at FF once routed, which the ECO's hold
# repair had not seen, since new nets have no parasitics until they are routed (183 hold
# misses, -50.6 ps). Returns the nets split, as "name gap moved of sinks slew".
proc eco_split_clock_pins {block target gap_min prefix dry_run} {
  set done {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set master [[[[$net getFirstOutput] getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set worst 0.0
    set worst_iterm ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [eco_split_is_tree_pin $iterm]} {
        continue
      }
      set slew [get_property [eco_split_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_iterm $iterm
      }
    }
    if {$worst <= $target} {
      continue
    }
    lassign [eco_split_sinks $net] axis sorted
    if {[llength $sorted] < 2} {
      continue
    }
    set gap 0
    set cut 1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    set far [eco_split_far_group $net $axis $sorted $cut]
    set far_iterms [lmap sink $far {lindex $sink 0}]
    set tree_pins [llength [lsearch -all -inline [lmap iterm $far_iterms {eco_split_is_tree_pin $iterm}] 1]]
    if {$gap <= $gap_min * 1000 || $worst_iterm ni $far_iterms || $tree_pins > 0} {
      set all_iterms [lmap sink $sorted {lindex $sink 0}]
      if {$master eq "BUFx24_ASAP7_75t_L" && [lsearch [lmap iterm $all_iterms {eco_split_is_tree_pin $iterm}] 1] < 0} {
        set far [eco_split_far_group $net $axis $sorted [expr {[llength $sorted] / 2}]]
      } else {
        # Without a gap, the slowest pins move by themselves: those over the target, or over
        # the midpoint between the target and the worst pin when every sink is over it. In
        # run route-9 four sample registers shared a leaf with the sample RAM's two clock
        # pins and read 77.7 ps at SS on the route's extraction, against 59 ps at the RAM's
        # pins, and stayed at 72 ps through the swaps and the ECO.
        foreach threshold [list $target [expr {($target + $worst) / 2.0}]] {
          set far {}
          foreach sink $sorted {
            if {[lindex $sink 3] > $threshold && ![eco_split_is_tree_pin [lindex $sink 0]]} {
              lappend far $sink
            }
          }
          if {[llength $far] < [llength $sorted]} {
            break
          }
        }
        if {[llength $far] == 0 || [llength $far] == [llength $sorted]} {
          continue
        }
      }
    }
    lappend done [format "%s %.1f %d of %d %.1f" [$net getName] [expr {$gap / 1000.0}] \
                    [llength $far] [llength $sorted] $worst]
    if {!$dry_run} {
      eco_split_move $block $net $far ${prefix}_$count CLOCK
      incr count
    }
  }
  return $done
}

# Nets whose driver holds one value while the test controls are held, such as the scan
# enable tree's: no path of either mode runs through them.
proc eco_split_held_nets {block} {
  set held [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
      continue
    }
    if {[sta::pin_sim_logic_value [eco_split_pin $driver]] in {0 1}} {
      dict set held [$net getName] 1
    }
  }
  return $held
}

# Held nets driven by a buffer or inverter with more than min_loads sinks and a pin over the
# target: the far half of the sinks moves to a copy of the driver. A first version split 20
# functional nets too, which the ECO's repairs then judged without their new wires. On
# route-4's block the hold pass found 219 endpoints instead of 192, and the routed result
# read setup -109 ps (from the sequencer through a new delay cell to the state RAM's clock
# gate) and 465 ps on a delay cell's net that fed a split copy's input. Returns the nets
# split, as "name moved of sinks slew".
proc eco_split_slow_nets {block target min_loads held prefix dry_run} {
  set done {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
        || [$net getITermCount] <= $min_loads || ![dict exists $held [$net getName]]} {
      continue
    }
    set master [[[[$net getFirstOutput] getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    lassign [eco_split_sinks $net] axis sorted
    set worst [tcl::mathfunc::max {*}[lmap sink $sorted {lindex $sink 3}]]
    if {$worst <= $target} {
      continue
    }
    set far [eco_split_far_group $net $axis $sorted [expr {[llength $sorted] / 2}]]
    lappend done [format "%s %d of %d %.1f" [$net getName] [llength $far] [llength $sorted] $worst]
    if {!$dry_run} {
      eco_split_move $block $net $far ${prefix}_$count SIGNAL
      incr count
    }
  }
  return $done
}

# Functional nets that still read over the target after repair_design. repair_design plans
# its buffers on estimated wires and left such nets alone in run route-5 and in the next
# ECO trial. Two shapes were seen:
#  - many sinks past a gap: net2868, 11 sinks beside its BUFx5 and 16 more 45 um away
#    (320.9 ps). The sinks past the widest gap (or the far half, without a gap over gap_min)
#    move behind a repeater at their centre, fed from the net itself; a copy of the driver
#    would load the driver's input net instead, which in a trial overloaded a delay cell's
#    net (465 ps).
#  - fewer than min_far sinks past the gap behind a weak driver: u_totals_rmw.old_total[23],
#    one sink 28.6 um from a NAND2x1, read 337.7 ps at the sink and 325.9 at the driver. A
#    repeater beside the driver then takes the far sinks and the long wire.
# Only sinks whose worst setup slack is at least slack_min take the repeater's delay, and
# nets in skip (changed by repair_design, so without routed parasitics) are left alone.
proc eco_split_wire_bound {block target gap_min min_far slack_min skip buffer prefix dry_run} {
  set done {}
  set count 0
  set lib_buffer [[ord::get_db] findMaster $buffer]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
        || [$net getITermCount] < 2 || [dict exists $skip [$net getName]]} {
      continue
    }
    lassign [eco_split_sinks $net] axis sorted
    if {[llength $sorted] == 0} {
      continue
    }
    set worst 0.0
    set worst_iterm ""
    foreach sink $sorted {
      if {[lindex $sink 3] > $worst} {
        set worst [lindex $sink 3]
        set worst_iterm [lindex $sink 0]
      }
    }
    if {$worst <= $target} {
      continue
    }
    set gap 0
    set far $sorted
    if {[llength $sorted] > 1} {
      set cut 1
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$step > $gap} {
          set gap $step
          set cut $i
        }
      }
      set far [eco_split_far_group $net $axis $sorted $cut]
      if {$gap <= $gap_min * 1000 || $worst_iterm ni [lmap sink $far {lindex $sink 0}]} {
        set far [eco_split_far_group $net $axis $sorted [expr {[llength $sorted] / 2}]]
      }
    }
    set beside_driver [expr {[llength $far] < $min_far}]
    set slack 1e9
    foreach sink $far {
      set slack [expr {min($slack, [get_property [eco_split_pin [lindex $sink 0]] slack_max])}]
    }
    set line [format "%s %s %.1f %d of %d %.1f %.1f" [$net getName] \
                [expr {$beside_driver ? "driver" : "sinks"}] [expr {$gap / 1000.0}] \
                [llength $far] [llength $sorted] $worst $slack]
    if {$slack < $slack_min} {
      lappend done "$line (kept: setup slack)"
      continue
    }
    lappend done $line
    if {$dry_run} {
      continue
    }
    set repeater [odb::dbInst_create $block $lib_buffer ${prefix}_$count]
    set repeater_net [odb::dbNet_create $block ${prefix}_${count}_net]
    $repeater_net setSigType SIGNAL
    foreach iterm [$repeater getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        $iterm connect $repeater_net
      } else {
        $iterm connect $net
      }
    }
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $repeater_net
    }
    if {$beside_driver} {
      lassign [[$net getFirstOutput] getAvgXY] found x y
    } else {
      set x [expr {round([eco_split_centre $far 1])}]
      set y [expr {round([eco_split_centre $far 2])}]
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr count
  }
  return $done
}
