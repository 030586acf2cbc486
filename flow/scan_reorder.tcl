# Scan chains reordered by clock leaf, after the clock tree
# Sourced by the clock-tree stage once the tree is built and balanced, before timing repair.
# A shift hop from one flop to the next holds only if the second flop's clock is not much
# later than the first's. Flops on one leaf net of the tree share their arrival, so a chain
# that takes every flop of a leaf net in one run needs hold delay only where it passes from
# one leaf net to the next. Each domain's flops are again cut by x into strips of equal count,
# one strip a chain; within a strip, the leaf nets' runs follow the strip up its west half and
# down its east half, in the order of their mean place along that path. The chain heads keep
# their scan input nets and the tails their scan_out gates, so the ports are unchanged.
set block [ord::get_db_block]

proc reorder_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# The net that feeds a chain's first scan input, found from its port through buffers
proc reorder_head_net {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set pending [list [$bterm getNet]]
  for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $net
        }
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  error "no scan input found from scan_in\[$chain\]"
}

# Flops by domain, with their leaf net and place
set reorder_flops(clk) {}
set reorder_flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [reorder_clock_root $clock_net]
  if {![info exists reorder_flops($root)]} {
    error "scan flop [$inst getName] has no clock from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  lappend reorder_flops($root) [list $inst $x $y [$clock_net getName]]
}

proc reorder_strip {strip} {
  # Place along the strip's path: up the west half, down the east half
  set by_x [lsort -integer -index 1 $strip]
  set half [expr {[llength $by_x] / 2}]
  set top 0
  foreach flop $strip {
    set top [expr {max($top, [lindex $flop 2])}]
  }
  set keyed {}
  set index 0
  foreach flop $by_x {
    set y [lindex $flop 2]
    set key [expr {$index < $half ? $y : 2 * $top - $y}]
    lappend keyed [concat $flop [list $key]]
    incr index
  }
  # Runs by leaf net, in the order of their mean key
  set runs [dict create]
  foreach flop $keyed {
    dict lappend runs [lindex $flop 3] $flop
  }
  set ordered_runs {}
  dict for {leaf members} $runs {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 4]}]
    }
    lappend ordered_runs [list [expr {$sum / [llength $members]}] [lsort -real -index 4 $members]]
  }
  set order {}
  foreach run [lsort -real -index 0 $ordered_runs] {
    lappend order {*}[lindex $run 1]
  }
  return [list $order [dict size $runs]]
}

proc reorder_strips {flops chains} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend result [lrange $by_x [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  }
  return $result
}

set reorder_clk_chains 16
set reorder_strips_all [concat [reorder_strips $reorder_flops(clk) $reorder_clk_chains] \
  [list $reorder_flops(ring_clk)]]

# Heads and tails before any change
set reorder_heads {}
for {set chain 0} {$chain <= $reorder_clk_chains} {incr chain} {
  lappend reorder_heads [reorder_head_net $block $chain]
}

# Stitching
set reorder_old_nets {}
set reorder_report {}
set reorder_runs_total 0
set chain 0
foreach strip $reorder_strips_all {
  lassign [reorder_strip $strip] members runs
  incr reorder_runs_total $runs
  if {[llength $members] < 2} {
    error "scan chain $chain has [llength $members] flops"
  }
  # A synchroniser's first stage must not be the tail
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [regexp {\.stage1(\\?\[\d+\\?\])?(\$.*)?$} [[lindex $members $index 0] getName]]} {
    incr index -1
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set previous [lindex $reorder_heads $chain]
  foreach flop $members {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        lappend reorder_old_nets $old
        $si disconnect
      }
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
  set old [$gate_input getNet]
  if {$old ne $previous} {
    lappend reorder_old_nets $old
    $gate_input disconnect
    $gate_input connect $previous
  }
  lappend reorder_report "chain $chain flops [llength $members] leaf runs $runs head [[lindex $members 0 0] getName] tail [[lindex $members end 0] getName]"
  incr chain
}

# Buffers left driving nothing are removed, back to the first net that still has a load
set reorder_removed 0
set pending [lsort -unique $reorder_old_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr reorder_removed
  if {$upstream ne "NULL"} {
    lappend pending $upstream
  }
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report "Scan chains after the clock tree: [llength $reorder_strips_all] chains, $reorder_runs_total leaf runs, $reorder_removed buffers removed"
foreach line $reorder_report {
  puts $report $line
}
close $report
