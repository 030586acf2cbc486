# Clock net slew repair, for the tree stage and the ECO
# Sign-off holds clock pins to 60 ps at TT. Every clock net whose slowest sink is over the
# target at SS gets a stronger driver of the same function, step by step, up to the largest of
# its kind; a net still over the target with its driver at the largest size is split in two.

set upsize_steps {
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A split sends the sinks on the far side of the net's longer extent to a copy of the driver,
# with the same inputs, placed at their centre.
proc split_clock_net {block net name} {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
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
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

# A split or a larger driver loads the net above, so with placement estimates the passes
# repeat until no net is over. Returns the counts of upsized drivers and split nets, and the
# nets still over.
proc repair_clock_slew {block target prefix passes refresh} {
  global upsize_steps
  set upsized 0
  set split 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $upsize_steps $master] && $master ni {ICGx5_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
        continue
      }
      if {[clock_net_slew $net] <= $target} {
        continue
      }
      if {[dict exists $upsize_steps $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $upsize_steps $master]]
        incr upsized
        incr changed
      } elseif {[split_clock_net $block $net ${prefix}_$split]} {
        incr split
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    global_connect
    eval $refresh
  }

  set left {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      set slew [clock_net_slew $net]
      if {$slew > $target} {
        lappend left "[$net getName] [format %.1f $slew]"
      }
    }
  }
  return [list $upsized $split $left]
}

# Spread leaf nets
# The tree builder can leave one or two sinks of a leaf net far from the rest (route-3: a
# register and a dummy load 50 um west of the other eight sinks of a replica generator leaf),
# and the long wire to them gives a slow edge there that a larger driver does not cure, since
# the wire's own resistance sets it. Sinks are sorted along the net's longer extent; where two
# neighbours in that order are more than gap_limit apart, the group on the far side from the
# driver moves to a copy of the driver placed at its centre. Only nets that reach a register,
# macro or load are judged: the trunks' long nets feed buffers by design. With dry_run set the
# nets are only listed.
proc spread_clock_gap {net} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      set leaf 1
    }
  }
  if {!$leaf || [llength $sinks] < 2} {
    return {}
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  # The driver stays with the group whose centre is nearer to it
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_centre 0.0
  foreach sink $low {
    set low_centre [expr {$low_centre + [lindex $sink $axis]}]
  }
  set low_centre [expr {$low_centre / [llength $low]}]
  set high_centre 0.0
  foreach sink $high {
    set high_centre [expr {$high_centre + [lindex $sink $axis]}]
  }
  set high_centre [expr {$high_centre / [llength $high]}]
  set far [expr {abs($driver_at - $low_centre) <= abs($driver_at - $high_centre) ? $high : $low}]
  return [list $gap $far]
}

proc move_sinks_to_copy {block net far name} {
  set driver [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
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
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return $copy
}

proc split_spread_clock_nets {block gap_limit prefix dry_run} {
  set found {}
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set master [[[[$net getFirstOutput] getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
      }
      set split [spread_clock_gap $net]
      if {$split eq "" || [lindex $split 0] <= $gap_limit} {
        continue
      }
      lappend found "[$net getName] [format %.1f [expr {[lindex $split 0] / 1000.0}]] [llength [lindex $split 1]]"
      if {!$dry_run} {
        move_sinks_to_copy $block $net [lindex $split 1] ${prefix}_$count
        incr count
        incr changed
      }
    }
    if {$dry_run || $changed == 0} {
      break
    }
  }
  return $found
}
