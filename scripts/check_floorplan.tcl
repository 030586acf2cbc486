# Floorplan and scan targets on a placed database (CHECK_DB), and the flow's settings
# Each item prints PASS or FAIL; the exit code is 1 on any failure or on anything that
# can't be read.
source flow/platform.tcl

set failures 0
proc verdict {ok item detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan loads reached from a net through the buffers and inverters that repair inserted
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list $inst SI]
    } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
      lappend found [list $inst A]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# The port that drives a net through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The output port that a net reaches through buffers
proc source_port_of_load {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set floorplan_db [file join [file dirname $check_db] floorplan.odb]

if {[catch {
  read_db $check_db
  set floorplan_database [odb::dbDatabase_create]
  odb::read_db $floorplan_database $floorplan_db
  set floorplan_block [[$floorplan_database getChip] getBlock]
} message]} {
  puts "FAIL read: $message"
  exit 1
}

set status [catch {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]

  # Outline
  verdict [near [expr {$die_width / $die_height}] 1.4 0.01] "die aspect" \
    "[format %.3f $die_width] x [format %.3f $die_height] um"
  verdict [near [expr {double([$core dx]) / [$core dy]}] 1.4 0.01] "core aspect" \
    "[format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um"

  # Utilisation at floorplan: cells at their scan twins' area and macros over the core
  set used 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set utilisation [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
  verdict [near $utilisation 48.0 1.0] "utilisation at floorplan" "[format %.1f $utilisation] % (target 48 %)"

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set placed_utilisation [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]
  verdict [expr {$placed_utilisation < 65.0}] "utilisation placed" "[format %.1f $placed_utilisation] % with taps and repair"

  # Macros: orientation, edge and region as planned
  # name pattern, orientation, edge that the macro is flush with
  set plan {
    {^u_sample_ram\.u_macro$} MY west
    {^u_state_ram\.u_macro$} MY south
    {^u_totals_ram_0\.u_macro$} MY south
    {^u_totals_ram_1\.u_macro$} R0 south
    {^u_totals_ram_2\.u_macro$} MY south
    {^u_totals_ram_3\.u_macro$} R0 south
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  verdict [expr {[llength $macros] == 6}] "macro count" "[llength $macros] macros"
  set flush [ord::microns_to_dbu 0.1]
  foreach {pattern orientation edge} $plan {
    set found {}
    foreach inst $macros {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      verdict 0 "macro $pattern" "[llength $found] instances"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}]
    switch $edge {
      west {set gap [expr {[$box xMin] - $core_x0}]}
      south {set gap [expr {[$box yMin] - $core_y0}]}
    }
    verdict [expr {$inside && [$inst getOrient] eq $orientation && $gap <= $flush}] "macro [$inst getName]" \
      "[$inst getOrient] (plan $orientation), [format %.3f [um $gap]] um from the $edge core edge, inside core $inside"
  }

  set totals {}
  foreach bank {0 1 2 3} {
    foreach inst $macros {
      if {[$inst getName] eq "u_totals_ram_$bank.u_macro"} {
        lappend totals $inst
      }
    }
  }
  if {[llength $totals] == 4} {
    set region [um [expr {$core_x1 - [[[lindex $totals 0] getBBox] xMin]}]]
    verdict [expr {$region >= 80.0 && $region <= 92.0}] "totals region" "[format %.2f $region] um wide at the east edge"
    set channels {}
    foreach {west east} {0 1 2 3} {
      lappend channels [format %.3f [um [expr {[[[lindex $totals $east] getBBox] xMin] - [[[lindex $totals $west] getBBox] xMax]}]]]
    }
    set ok 1
    foreach channel $channels {
      set ok [expr {$ok && $channel >= 8.0 && $channel <= 10.0}]
    }
    verdict $ok "bank channels" "$channels um"
    set east_gap [um [expr {$core_x1 - [[[lindex $totals 3] getBBox] xMax]}]]
    verdict [expr {$east_gap <= 0.1}] "bank 3 at east edge" "[format %.3f $east_gap] um"
  }

  set state_ram ""
  foreach inst $macros {
    if {[$inst getName] eq "u_state_ram.u_macro"} {
      set state_ram $inst
    }
  }
  if {$state_ram ne ""} {
    set centre [expr {([[$state_ram getBBox] xMin] + [[$state_ram getBBox] xMax]) / 2}]
    verdict [expr {$centre < ($core_x0 + $core_x1) / 2}] "state RAM west of centre" \
      "centre at [format %.2f [um $centre]] um, core centre [format %.2f [um [expr {($core_x0 + $core_x1) / 2}]]] um"
  }

  for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      if {[overlaps [corners [[lindex $macros $first] getBBox]] [corners [[lindex $macros $second] getBBox]]]} {
        verdict 0 "macro overlap" "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
      }
    }
  }

  # Keep-outs: no row and, once cells are legalised, no standard cell within the halo of a macro
  set halo [ord::microns_to_dbu 1.0]
  set keep_outs {}
  foreach macro $macros {
    lappend keep_outs [grow [corners [$macro getBBox]] [expr {$halo - 1}]]
  }
  set row_intrusions 0
  foreach row [$block getRows] {
    foreach keep_out $keep_outs {
      if {[overlaps [corners [$row getBBox]] $keep_out]} {
        incr row_intrusions
      }
    }
  }
  set stage [odb::dbStringProperty_find $block flow_stage]
  set stage [expr {$stage eq "NULL" ? "unknown" : [$stage getValue]}]
  set intruders {}
  if {$stage ne "global_place"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [corners [$inst getBBox]]
      foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
          lappend intruders [$inst getName]
          break
        }
      }
    }
    set detail "[llength $intruders] cells and $row_intrusions rows within 1 um of a macro [lrange $intruders 0 3]"
  } else {
    set detail "$row_intrusions rows within 1 um of a macro; cells are judged after legal placement"
  }
  verdict [expr {[llength $intruders] == 0 && $row_intrusions == 0}] "macro keep-outs" $detail

  # Pins: side, and the stream clear of the banks
  set bank_top [expr {[llength $totals] ? [[[lindex $totals 0] getBBox] yMax] : 0}]
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side north
    }
    switch -glob $name {
      smp_* - clk - rst_n {set want west}
      axis_* - epoch_irq {set want east}
      ring_* {set want north}
      scan_* {set want south}
      default {set want unknown}
    }
    set ok [expr {$side eq $want && $layer in {M4 M5}}]
    if {$want eq "east" && [$box yMin] <= $bank_top} {
      set ok 0
    }
    if {$want eq "south"} {
      foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] && [$macro_box yMin] - [$core yMin] <= $flush} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      lappend wrong "$name $side $layer"
    }
    incr counted
  }
  verdict [expr {[llength $wrong] == 0}] "pin sides" "$counted pins, [llength $wrong] misplaced [lrange $wrong 0 5]"

  # Routing layers: the flow's settings and nothing on M8 or M9 but supplies
  verdict [expr {$signal_layers eq {M2 M7} && [lindex $clock_layers 1] eq "M7"}] "routing layer settings" \
    "signal [join $signal_layers -], clock [join $clock_layers -]"
  # Routed wires are read from a DEF of the block, because the wire shapes can't be walked
  # from Tcl.
  set high {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
      check_floorplan_[pid].def]
    write_def $def_file
    set def [open $def_file]
    set in_nets 0
    set net_name ""
    while {[gets $def line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
      } elseif {$in_nets} {
        regexp {^\s*- (\S+)} $line -> net_name
        if {[regexp {(ROUTED|NEW) (M8|M9)\M} $line]} {
          lappend high $net_name
        }
      }
    }
    close $def
    file delete $def_file
    set high [lsort -unique $high]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  verdict [expr {[llength $high] == 0}] "nothing above M7" "[llength $high] signal nets or pins above M7"

  # M7 reservation: a third of the width, evenly spaced, full height, free of supply shapes
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [corners $box]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  set covered 0
  set full_height 1
  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    incr covered [expr {$x1 - $x0}]
    set full_height [expr {$full_height && $y0 <= [$die yMin] && $y1 >= [$die yMax]}]
  }
  set pitches {}
  for {set index 1} {$index < [llength $stripes]} {incr index} {
    lappend pitches [expr {[lindex $stripes $index 0] - [lindex $stripes [expr {$index - 1}] 0]}]
  }
  set even [expr {[llength $pitches] > 0 && [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] <= 2}]
  set share [expr {100.0 * $covered / [$die dx]}]
  verdict [expr {[near $share 33.33 0.5] && $even && $full_height}] "M7 reservation" \
    "[llength $stripes] stripes cover [format %.2f $share] % of the width, even $even, full height $full_height"

  set in_stripes 0
  set m8_pitches {}
  set m9_pitches {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8 {}
    set m9 {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [$layer getName]]
        }
        if {"M7" in $layers} {
          foreach stripe $stripes {
            if {[overlaps [corners $shape] $stripe]} {
              incr in_stripes
            }
          }
        }
        if {![$shape isVia] && [$layer getName] eq "M8"} {
          lappend m8 [$shape yMin]
        }
        if {![$shape isVia] && [$layer getName] eq "M9"} {
          lappend m9 [$shape xMin]
        }
      }
    }
    foreach {list target} [list $m8 m8_pitches $m9 m9_pitches] {
      set list [lsort -unique -integer $list]
      for {set index 1} {$index < [llength $list]} {incr index} {
        lappend $target [expr {[lindex $list $index] - [lindex $list [expr {$index - 1}]]}]
      }
    }
  }
  verdict [expr {$in_stripes == 0}] "M7 reservation free of supplies" "$in_stripes M7, V6 or V7 supply shapes inside"
  foreach {layer pitches} [list M8 $m8_pitches M9 $m9_pitches] {
    set widest [expr {[llength $pitches] ? [um [tcl::mathfunc::max {*}$pitches]] : 1e9}]
    verdict [expr {$widest <= 40.0}] "$layer strap pitch" "widest [format %.2f $widest] um"
  }

  # Vt mix
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  verdict [expr {$share <= 32.0}] "SLVT share" "$slvt of $cells cells, [format %.1f $share] %"

  # Scan chains: scan_in[i] through SDFH scan inputs to scan_out[i] via an AND with scan_mode
  set on_chain 0
  set clk_lengths {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      verdict 0 "scan chain $chain" "no scan_in\[$chain\] net"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    set tail ""
    set end ""
    set problem ""
    while {$length <= 100000} {
      set loads [scan_loads $net 64]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] scan loads after [expr {$tail eq "" ? "scan_in" : [$tail getName]}]"
        break
      }
      lassign [lindex $loads 0] next pin
      if {$pin eq "A"} {
        set end $next
        break
      }
      incr length
      set tail $next
      lappend roots [clock_root [[$next findITerm CLK] getNet]]
      if {[source_port [[$next findITerm SE] getNet]] ne "scan_en"} {
        lappend roots "SE not on scan_en"
      }
      set net [[$next findITerm QN] getNet]
    }
    set ok [expr {$length > 0 && $end ne "" && $problem eq ""}]
    set detail "$length flops"
    if {$end ne ""} {
      set out_net [[$end findITerm Y] getNet]
      set out_port [expr {$out_net ne "NULL" ? [source_port_of_load $out_net] : ""}]
      set ok [expr {$ok && $out_port eq "scan_out\[$chain\]" && [source_port [[$end findITerm B] getNet]] eq "scan_mode"}]
      append detail " to $out_port"
    }
    if {$problem ne ""} {
      append detail ", $problem"
    }
    set want [expr {$chain < 16 ? "clk" : "ring_clk"}]
    set roots [lsort -unique $roots]
    set ok [expr {$ok && $roots eq [list $want]}]
    append detail ", clock $roots"
    if {$tail ne "" && [regexp {\.stage1(\\?\[\d+\\?\])?(\$.*)?$} [$tail getName]]} {
      set ok 0
      append detail ", ends on synchroniser first stage [$tail getName]"
    }
    verdict $ok "scan chain $chain" $detail
    incr on_chain $length
    if {$chain < 16} {
      lappend clk_lengths $length
    }
  }
  set scan_flops 0
  set unscanned {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan_flops
    } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
      lappend unscanned [$inst getName]
    }
  }
  verdict [expr {$on_chain == $scan_flops && [llength $unscanned] == 0}] "scan coverage" \
    "$on_chain of $scan_flops scan flops on chains, [llength $unscanned] flops without scan"
  if {[llength $clk_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    verdict [expr {$spread <= 1}] "clk chain balance" "lengths [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths]"
  }
} message]

if {$status} {
  puts "FAIL checks stopped: $message"
  exit 1
}
puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
