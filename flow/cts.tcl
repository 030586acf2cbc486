# Clock tree: the trunk to the clock gates, a tree under each gate, macros on the register tree
source flow/platform.tcl
source flow/modes.tcl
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

# Clock gates
# Synthesis maps every gate to ICGx1 in RVT, whose delay at SS set the latest branches of the
# tree. Each gate becomes ICGx2 in LVT, which has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Tree
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -obstruction_aware \
  -repair_clock_nets

# Clock buffers far from their sinks
# The tree builder's branch points can fall inside a macro, and legalisation then moves the
# buffer to the nearest free row, which was 60 um from its sinks on the far side of the
# state RAM and left a branch 135 ps late after routing. A tree buffer more than 15 um from
# the centre of its sinks goes to that centre, unless the centre is inside a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set buffers_moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) <= 15000} {
    continue
  }
  set inside 0
  foreach box $macro_boxes {
    if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    $inst setLocation $centre_x $centre_y
    incr buffers_moved
  }
}

# Register pins on trunk nets
# The tree builder made one leaf buffer fewer than it had sink clusters for clk_regs, and hung
# the cluster of one, a totals bank chip enable register, on a level-2 net among ten leaf
# buffer inputs (route-8), where its edge was slow. Every register or macro clock pin on a
# net that also drives tree buffers is moved, before the slew repair, to whichever of two
# places puts its arrival at SS nearer the mean of that trunk's registers: the nearest leaf
# below the trunk, or a tree buffer of its own on the trunk.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match DHL* $name] ||
                [string match DLL* $name]}]
}

# A branch drives more than one sink. The tree's dummy loads drive nothing, and a port
# register's own clock buffer drives only that register.
proc is_branch {inst} {
  if {[is_register $inst]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$output getNet] getITerms]] > 2}]
}

proc trunk_clock_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set branches 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_branch [$iterm getInst]]} {
        incr branches
      } elseif {[is_register [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
    if {$branches > 0} {
      lappend found {*}$pins
    }
  }
  return $found
}

proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branches 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_branch $inst]} {
        incr branches
        if {![string match ICG* [[$inst getMaster] getName]]} {
          lappend pending [[$inst getFirstOutput] getNet]
        }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    if {$registers > 0 && $branches == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc register_pins_on {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Latest arrival at SS over the clocks that reach the pin, in ps
proc sink_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    lappend times [dict get $corners ss]
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [$pin name]"
  }
  return [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [sink_arrival $iterm]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trunk_moves 0
set trunk_lines {}
foreach iterm [trunk_clock_pins $block] {
  set trunk [$iterm getNet]
  set leaves [leaves_below $trunk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  # Below a trunk of clock gates alone there is no leaf, and only the own buffer is left.
  set leaf_arrival 1e9
  set target 0.0
  if {$nearest ne ""} {
    set target [mean_arrival [register_pins_on $leaves]]
    $iterm disconnect
    $iterm connect $nearest
    estimate_parasitics -placement
    set leaf_arrival [sink_arrival $iterm]
  }

  set name "clktrunk_$trunk_moves"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
  set own_net [odb::dbNet_create $block ${name}_net]
  $own_net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $own_net
  $iterm disconnect
  $iterm connect $own_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set own_arrival [sink_arrival $iterm]

  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {abs($leaf_arrival - $target) <= abs($own_arrival - $target)} {
    $iterm disconnect
    $iterm connect $nearest
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_net
    lappend trunk_lines [format "%s from %s to leaf %s, %.1f ps at SS against a mean of %.1f (own buffer %.1f)" \
      $pin_name [$trunk getName] [$nearest getName] $leaf_arrival $target $own_arrival]
  } else {
    lappend trunk_lines [format "%s from %s to its own buffer %s, %.1f ps at SS against a mean of %.1f (nearest leaf %.1f)" \
      $pin_name [$trunk getName] $name $own_arrival $target $leaf_arrival]
  }
  incr trunk_moves
}
estimate_parasitics -placement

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

# Clock pin slew
# A clock gate's own output net, or a leaf net that took a macro clock pin, can be slower than
# sign-off allows with the sizes the tree builder chose.
source flow/clock_slew.tcl
set spread_nets [split_spread_clock_nets $block 25000 clkspread 0]
lappend report_lines "leaf nets split where their sinks lie more than 25 um apart: [llength $spread_nets] $spread_nets"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_slew_target 70.0
lassign [repair_clock_slew $block $clock_slew_target clksplit 12 {estimate_parasitics -placement}] \
  slew_upsized slew_split slew_left
lappend report_lines "clock drivers upsized for slew $slew_upsized, nets split $slew_split; nets still over [format %.0f $clock_slew_target] ps at SS: [llength $slew_left] $slew_left"

# Latency balance
# The tree builder pads the branches to the small tap gates with more delay than their
# subtrees lack, so their registers came about 100 ps after the rest. Its padding buffers are
# removed, latest branch first, wherever every register below stays above the earliest one,
# and then each gate whose registers all arrive early gets buffers behind its output. Ahead
# of the gate they ran at the full clock rate whether the gate was open or not, and drew
# 1.7 of the 3.1 mW that the tree took with no channel running.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_latencies {} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [[sta::sta_to_db_inst [$pin instance]] getName] [expr {1e12 * [dict get $corners ss]}]
  }
  return $latencies
}

# Arrival of clk at SS in ps, or an empty string on a pin that clk does not reach
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk ss]} {
    return ""
  }
  return [expr {1e12 * [dict get $arrival clk ss]}]
}

proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc earliest_below {latencies names} {
  set earliest 1e9
  foreach name $names {
    if {[dict exists $latencies $name]} {
      set earliest [expr {min($earliest, [dict get $latencies $name])}]
    }
  }
  return $earliest
}

proc latest_below {latencies names} {
  set latest -1e9
  foreach name $names {
    if {[dict exists $latencies $name]} {
      set latest [expr {max($latest, [dict get $latencies $name])}]
    }
  }
  return $latest
}

set latencies [register_latencies]
set floor [expr {[tcl::mathfunc::min {*}[dict values $latencies]] + 5.0}]
set padding {}
foreach inst [$block getInsts] {
  # The ring clock's own delay buffers stay as the tree builder left them.
  if {[string match delaybuf_* [$inst getName]] && [pin_arrival [$inst findITerm A]] ne ""} {
    set delay [expr {[pin_arrival [$inst getFirstOutput]] - [pin_arrival [$inst findITerm A]]}]
    lappend padding [list [$inst getName] $delay [registers_below [[$inst getFirstOutput] getNet]]]
  }
}
set removed {}
while {1} {
  set chosen ""
  set chosen_earliest 0
  foreach entry $padding {
    lassign $entry name delay below
    if {$name in $removed} {
      continue
    }
    set earliest [earliest_below $latencies $below]
    if {$earliest - $delay >= $floor && $earliest > $chosen_earliest} {
      set chosen $entry
      set chosen_earliest $earliest
    }
  }
  if {$chosen eq ""} {
    break
  }
  lassign $chosen name delay below
  lappend removed $name
  foreach register $below {
    if {[dict exists $latencies $register]} {
      dict set latencies $register [expr {[dict get $latencies $register] - $delay}]
    }
  }
}
# remove_buffers with no argument strips every buffer in the design, the tree included.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
estimate_parasitics -placement

# Early branches up to the latest
# Every gate whose registers all arrive early gets buffers behind its output, and so does the
# register tree under no gate, at its root. That tree took none in route-8 and its registers
# came 37 ps ahead of the gated ones at SS, on average, which made them the earliest of the
# block and cost hold cells on their paths into gated registers. Its buffers run at the full
# clock rate, and they take the SRAM clocks on its leaves later too, which costs hold cells on
# every SRAM input (507 more in cts-t3, with the root up by 45 ps). So the root takes a buffer
# only while its earliest register is more than half a buffer ahead of the earliest gated one.
proc ungated_root {latencies} {
  set ungated {}
  dict for {name latency} $latencies {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    set gated 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {!$gated} {
      lappend ungated $name
    }
  }
  if {[llength $ungated] == 0} {
    return ""
  }

  # The highest buffer above the first of them whose registers are all ungated
  set root ""
  set net [[[[ord::get_db_block] findInst [lindex $ungated 0]] findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set inside 1
    foreach name [registers_below $net] {
      if {[dict exists $latencies $name] && $name ni $ungated} {
        set inside 0
        break
      }
    }
    if {!$inside} {
      break
    }
    set root $driver
    set net [[$driver findITerm A] getNet]
  }
  return $root
}

proc insert_clock_buffer {block master iterm name} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old [$iterm getNet]
  $iterm disconnect
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $old
  } else {
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set latencies [register_latencies]
set ceiling [tcl::mathfunc::max {*}[dict values $latencies]]
set pad_delay 0.0
foreach entry $padding {
  set pad_delay [expr {$pad_delay + [lindex $entry 1] / [llength $padding]}]
}
set buffer_master [[ord::get_db] findMaster $tree_buffer]

set pad_points {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pad_points [$inst findITerm GCLK] gate
  }
}
set root [ungated_root $latencies]
if {$root ne ""} {
  lappend pad_points [$root findITerm A] root
  lappend report_lines "register tree root under no gate [$root getName]"
}

# One buffer per branch and pass, each timed before the next. Behind a lightly loaded gate a
# buffer can add more delay than the trunk's padding buffers that the first pass counts with,
# so one that takes its branch past the ceiling comes out again.
proc remove_clock_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  if {[llength [$input_net getITerms]] == 2} {
    set driver [$input_net getFirstOutput]
    $driver disconnect
    odb::dbInst_destroy $buffer
    $driver connect $output_net
    odb::dbNet_destroy $input_net
  } else {
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        set sink $iterm
      }
    }
    $sink disconnect
    odb::dbInst_destroy $buffer
    $sink connect $input_net
    odb::dbNet_destroy $output_net
  }
}

set gated_registers {}
foreach {iterm kind} $pad_points {
  if {$kind eq "gate"} {
    lappend gated_registers {*}[registers_below [$iterm getNet]]
  }
}

set added 0
set root_added 0
set pads_removed 0
set steps {}
set pending {}
set done {}
set passes 8
for {set pass 0} {$pass <= $passes} {incr pass} {
  set changed 0
  set index 0
  foreach {iterm kind} $pad_points {
    incr index
    if {$index in $done} {
      continue
    }
    set net [expr {$kind eq "gate" ? [$iterm getNet] : [[[$iterm getInst] findITerm Y] getNet]}]
    set latest [latest_below $latencies [registers_below $net]]
    if {$latest < 0} {
      lappend done $index
      continue
    }
    if {[dict exists $pending $index]} {
      lassign [dict get $pending $index] before buffer
      dict unset pending $index
      if {$latest > $ceiling} {
        remove_clock_buffer $buffer
        incr pads_removed
        if {$kind eq "root"} {
          incr root_added -1
        }
        incr changed
        lappend done $index
        continue
      }
      dict set steps $index [expr {$latest - $before}]
    }
    set step [expr {[dict exists $steps $index] ? [dict get $steps $index] : $pad_delay}]
    set early 1
    if {$kind eq "root"} {
      set below [registers_below $net]
      set early [expr {[earliest_below $latencies $below] + $step / 2 < [earliest_below $latencies $gated_registers]}]
    }
    if {$pass == $passes || !$early || $latest + $step > $ceiling} {
      lappend done $index
      continue
    }
    set buffer [insert_clock_buffer $block $buffer_master $iterm clkpad_$added]
    dict set pending $index [list $latest $buffer]
    incr added
    incr changed
    if {$kind eq "root"} {
      incr root_added
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  set latencies [register_latencies]
  if {[dict size $steps] > 0} {
    set pad_delay [expr {[tcl::mathop::+ {*}[dict values $steps]] / [dict size $steps]}]
  }
}
set added [expr {$added - $pads_removed}]
lappend report_lines "padding buffers removed [llength $removed], added behind gates [expr {$added - $root_added}], ahead of the register tree root $root_added; taken out again over the ceiling $pads_removed"
lappend report_lines "tree buffers moved to the centre of their sinks $buffers_moved"
lappend report_lines "register and macro clock pins moved off trunk nets $trunk_moves"
foreach line $trunk_lines {
  lappend report_lines "  $line"
}

# Splits for the routed block
# On the routed block, sign-off's clock pin limit (60 ps at TT, about 52 ps at SS) and slew
# limit were broken by wires rather than drivers: register or macro clock pins past a gap in
# a leaf, and scan enable nets, which are constant in both modes, so repair_design leaves
# them alone. The ECO used to split them on the routed wires; they are split here, on
# placement estimates, with targets below the routed limits, because the resizer stops with
# EST-0104 when it runs after such database edits in the route stage.
source flow/eco_split.tcl
estimate_parasitics -placement
set clock_splits [eco_split_clock_pins $block 40.0 10 leafsplit 0]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set held_nets [eco_split_held_nets $block]
unset_case_analysis $test_inputs
set net_splits [eco_split_slow_nets $block 200.0 16 $held_nets heldsplit 0]
set_case_analysis 0 $test_inputs
lappend report_lines "clock pins moved to a new leaf [llength $clock_splits], scan enable nets split [llength $net_splits]"
foreach line [concat $clock_splits $net_splits] {
  lappend report_lines "  $line"
}

# Port registers
# Sign-off holds the registers on the core clock's port paths to 5% of the period (48.9 ps)
# from the mean arrival at every corner, and the output interrupt's register sat 52 ps ahead
# of it after the padding. Each port register more than 25 ps ahead of the mean at SS gets a
# buffer ahead of its clock pin, one per pass.
set port_registers {}
foreach port [get_ports {smp_valid smp_i[*] smp_q[*] axis_tready}] {
  lappend port_registers {*}[get_fanout -from $port -flat -endpoints_only -only_cells]
}
foreach port [get_ports {axis_tdata[*] axis_tvalid axis_tlast epoch_irq}] {
  lappend port_registers {*}[get_fanin -to $port -flat -startpoints_only -only_cells]
}
set port_registers [lsort -unique [lmap register $port_registers {[sta::sta_to_db_inst $register] getName}]]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set early {}
  foreach name $port_registers {
    if {[dict exists $latencies $name] && [dict get $latencies $name] < $mean - 25.0} {
      lappend early $name
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach name $early {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block $port_master clkport_$port_buffers]
    set port_net [odb::dbNet_create $block clkport_net_$port_buffers]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $port_net
    $clock_pin disconnect
    $clock_pin connect $port_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
}
lappend report_lines "port registers [llength $port_registers], clock buffers added ahead of early ones $port_buffers"

detailed_placement
estimate_parasitics -placement

# Scan chains by clock leaf
# The new hops are wired from each flop's own output, so slew and capacitance are repaired
# again with the test controls free, as in placement.
source flow/scan_reorder.tcl
estimate_parasitics -placement
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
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

# Timing repair, setup at SS and hold at FF in both modes
# Hold is repaired here without a margin. The route stage repairs it again on global-route
# parasitics with the margin that sign-off's extraction needs; with 15 ps here as well, the
# tree stage of route-8's netlist took 3,916 hold cells, and 1,913 without.
set instance_count [llength [$block getInsts]]
repair_timing -setup -setup_margin 10
set setup_buffers [expr {[llength [$block getInsts]] - $instance_count}]

set instance_count [llength [$block getInsts]]
repair_hold_both_modes 0 40
set hold_buffers [expr {[llength [$block getInsts]] - $instance_count}]
set hold_loads_moved [unshare_hold_delays 10.0 0.0]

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
puts $report "\nClock pins"
foreach line $report_lines {
  puts $report "  $line"
}
set trunk_left [trunk_clock_pins $block]
puts $report "  register and macro clock pins left on trunk nets [llength $trunk_left]"
foreach iterm $trunk_left {
  puts $report "    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}
puts $report "\nInstances added by setup repair $setup_buffers, by hold repair $hold_buffers; loads moved ahead of hold cells they did not need $hold_loads_moved"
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

# A clock pin left on a trunk net fails the stage, after the reports are written
if {[llength $trunk_left] > 0} {
  error "[llength $trunk_left] register or macro clock pins are on trunk nets"
}
