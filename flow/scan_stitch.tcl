# Scan chains by location: 16 on clk and chain 16 on ring_clk
# Sourced after global placement. Both ends of every chain lie near the scan pins on the south
# edge. A chain never ends on a synchroniser's first stage, whose output must feed only flops.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {net} {
  # Follows a clock net back through clock gates and buffers to its port
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "CLK" || $mterm eq "A"} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "scan flop [$inst getName] has no clock from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst $x $y]
}

# Chain order
# Each domain's flops are cut by x into strips of equal count, one strip a chain. A chain
# climbs the west half of its strip and comes down the east half.
proc strip_order {flops chains} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
  }
  return $order
}

set clk_chains 16
set chain_flops [concat [strip_order $flops(clk) $clk_chains] [strip_order $flops(ring_clk) 1]]

# Stitching
set scan_mode [$block findNet scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $build_dir/reports/scan_chains.txt w]
set chain 0
foreach members $chain_flops {
  if {[llength $members] < 2} {
    error "scan chain $chain has [llength $members] flops"
  }

  # A synchroniser's first stage must not be the tail
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [regexp {\.stage1(\\?\[\d+\\?\])?(\$.*)?$} [[lindex $members $index 0] getName]]} {
    incr index -1
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The tail reaches scan_out through an AND with scan_mode, so scan_out stays low in func.
  # The tie cell that drove scan_out in the netlist is removed with its buffer.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if {![regexp {^(BUF|TIELO)} [[$driver getMaster] getName]]} {
        break
      }
      set upstream "NULL"
      set driver_input [$driver findITerm A]
      if {$driver_input ne "NULL"} {
        set upstream [$driver_input getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $upstream
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $out_net
  $out_bterm connect $out_net
  set tail_inst [lindex $members end 0]
  $gate setLocation {*}[$tail_inst getLocation]
  $gate setPlacementStatus PLACED

  puts $report "chain $chain clock [expr {$chain < $clk_chains ? "clk" : "ring_clk"}] flops [llength $members] head [[lindex $members 0 0] getName] tail [$tail_inst getName]"
  incr chain
}
close $report

global_connect
