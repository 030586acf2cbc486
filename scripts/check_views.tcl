# Hand-off views (VIEW_DIR) against the finished layout and its own timing
# Each item prints PASS or FAIL; the exit code is 1 on any failure or on anything that
# can't be read. With CHECK_CORNER set, the script is the timing session of one corner.
source flow/platform.tcl

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set work_dir [file join $view_dir check]

# Ports and limits of the arc comparison
# The models carry the derates of the constraints, so each arc is held against the block's
# derated timing at the SDC's 10 fF and may be optimistic by at most optimism_limit. A model
# far on the safe side is wrong as well, and pessimism_limit bounds that.
set input_ports {smp_valid axis_tready}
set output_ports {axis_tdata[0] epoch_irq}
set output_load 10.0
set optimism_limit 1.0
set pessimism_limit 5.0

proc read_constraints {} {
  global sdc_file
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  rename ::set_driving_cell {}
  proc ::set_driving_cell {args} {}
  read_sdc $sdc_file
}

# Timing session of one corner
# The block is timed as the model was written: extracted, clocks propagated, the func
# constraints without driving cells. Setup and hold follow write_timing_model: data delay
# from the port, less the capture clock latency, plus the library check, and the reverse
# for hold; the worst path of each port and edge counts.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [stdcell_libs [string toupper $corner]] $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  read_constraints

  set result [open $::env(CHECK_RESULT) w]
  foreach derates {derated no_derate} {
    if {$derates eq "no_derate"} {
      unset_timing_derate
    }
    foreach port $input_ports {
      foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
          set worst ""
          foreach end [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_check] || [sta::get_name [$end target_clk]] ne "clk"} {
              continue
            }
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {$check eq "setup"} {
              set value [expr {$data - $latency + [$end margin]}]
            } else {
              set value [expr {$latency - $data + [$end margin]}]
            }
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            puts $result [format "%s %s %s %s %.3f" $derates $check $port $edge [sta::time_sta_ui $worst]]
          }
        }
      }
    }
    foreach port $output_ports {
      foreach edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
          if {[llength $ends] == 1} {
            puts $result [format "%s clock_to_output_%s %s %s %.3f" $derates $side $port $edge \
              [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
          }
        }
      }
    }
  }
  close $result
  exit 0
}

set failures 0
proc verdict {ok item detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shifted {rect dx dy} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$cy0 > $y0} {
      lappend result [list $x0 $y0 $x1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend result [list $x0 $cy1 $x1 $y1]
    }
    set mid_y0 [expr {max($y0, $cy0)}]
    set mid_y1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} {
      lappend result [list $x0 $mid_y0 $cx0 $mid_y1]
    }
    if {$cx1 < $x1} {
      lappend result [list $cx1 $mid_y0 $x1 $mid_y1]
    }
  }
  return $result
}

# Whether the union of rects covers rect
proc covered {rect rects} {
  set rest [list $rect]
  foreach cover $rects {
    if {[overlaps $rect $cover]} {
      set rest [subtract $rest $cover]
      if {![llength $rest]} {
        return 1
      }
    }
  }
  return [expr {[llength $rest] == 0}]
}

proc edge_of {rect width height} {
  lassign $rect x0 y0 x1 y1
  if {$x0 <= 0} {
    return west
  } elseif {$x1 >= $width} {
    return east
  } elseif {$y0 <= 0} {
    return south
  } elseif {$y1 >= $height} {
    return north
  }
  return inside
}

# A layout shape must lie under the obstructions of its layer or a pin of its own net
proc tally {layer net rect} {
  global obs pin_cover full_layers uncovered counted die_x die_y
  dict incr counted $layer
  if {$layer in $full_layers} {
    return
  }
  set rect [shifted $rect [expr {-$die_x}] [expr {-$die_y}]]
  set covers [expr {[dict exists $obs $layer] ? [dict get $obs $layer] : {}}]
  if {[dict exists $pin_cover "$net $layer"]} {
    lappend covers {*}[dict get $pin_cover "$net $layer"]
  }
  if {![covered $rect $covers]} {
    dict lappend uncovered $layer "$net $rect"
  }
}

# Via shapes on routing layers, cached by via
set via_cache [dict create]
proc via_boxes {via x y} {
  global via_cache
  if {![dict exists $via_cache $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [$layer getName] [corners $box]
      }
    }
    dict set via_cache $via $boxes
  }
  set boxes {}
  foreach {layer rect} [dict get $via_cache $via] {
    lappend boxes $layer [shifted $rect $x $y]
  }
  return $boxes
}

# Model arcs
# The model is read as text: setup and hold are scalars, clock to output a table over
# the output load, each found in the timing groups of the pin related to clk. A pin may have
# several groups of one type, and each type keeps the list of them.
proc model_arcs {lib_file pins} {
  set arcs [dict create]
  set stream [open $lib_file]
  set pin ""
  set depth 0
  set timing ""
  set group ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$pin eq ""} {
      if {[regexp {^pin\("([^"]+)"\)\s*\{$} $line -> name] && $name in $pins} {
        set pin $name
        set depth 1
      }
      continue
    }
    if {[regexp {^timing\(\)\s*\{$} $line]} {
      set timing [dict create]
      incr depth
    } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{$} $line -> group]} {
      incr depth
    } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> related]} {
      dict set timing related $related
    } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
      dict set timing type $type
    } elseif {[regexp {^(index_1|values)\("([^"]+)"\)\s*;$} $line -> key numbers]} {
      dict set timing $group $key [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(direction|capacitance|timing_sense)\s*:\s*[\w.]+\s*;$} $line]} {
    } elseif {$line eq "\}"} {
      incr depth -1
      if {$depth == 1 && $group eq "" && [dict size $timing]} {
        if {[dict exists $timing related] && [dict get $timing related] eq "clk" && [dict exists $timing type]} {
          set type [dict get $timing type]
          set groups [expr {[dict exists $arcs $pin $type] ? [dict get $arcs $pin $type] : {}}]
          dict set arcs $pin $type [lappend groups $timing]
        }
        set timing ""
      } elseif {$depth >= 2} {
        set group ""
      }
      if {$depth == 0} {
        set pin ""
      }
    } else {
      close $stream
      error "$lib_file: unparsed line in pin $pin: '$line'"
    }
  }
  close $stream
  return $arcs
}

proc table_at {timing group load} {
  set values [dict get $timing $group values]
  if {![dict exists $timing $group index_1]} {
    return [lindex $values 0]
  }
  set index [dict get $timing $group index_1]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Timing sessions
# The corners are timed in sessions of their own, side by side, while the rest is checked.
# A session takes about a minute; one still running after 30 minutes is stopped and fails.
file mkdir $work_dir
set sessions {}
foreach corner {ss tt ff} {
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_RESULT) [file join $work_dir timing_$corner.txt]
  file delete $::env(CHECK_RESULT)
  set log [file join $work_dir timing_$corner.log]
  if {[catch {
    lappend sessions $corner [open "|[list timeout 1800 openroad -no_init -no_splash -exit -threads 2 [info script] >& $log]" w]
  } message]} {
    verdict 0 "timing session $corner" "did not start: $message"
  }
}
unset ::env(CHECK_CORNER) ::env(CHECK_RESULT)

set status [catch {
  # Files
  set expected {
    kirkbean_corr.lef kirkbean_corr_ss.lib kirkbean_corr_tt.lib kirkbean_corr_ff.lib
    kirkbean_corr_ss_early.lib kirkbean_corr_tt_early.lib kirkbean_corr_ff_early.lib
    kirkbean_corr_func.sdc kirkbean_corr_shift.sdc kirkbean_corr.v kirkbean_corr.gds
    kirkbean_corr.spef
  }
  set listed {}
  set manifest_file [file join $view_dir MANIFEST]
  if {[file exists $manifest_file]} {
    set manifest [open $manifest_file]
    gets $manifest title
    while {[gets $manifest line] >= 0} {
      if {[regexp {^(\S+)\s+\S} $line -> name]} {
        lappend listed $name
      } elseif {[string trim $line] ne ""} {
        verdict 0 "manifest" "unparsed line '$line'"
      }
    }
    close $manifest
  }
  set missing {}
  foreach name $expected {
    if {![file exists [file join $view_dir $name]] || [file size [file join $view_dir $name]] == 0} {
      lappend missing $name
    }
  }
  verdict [expr {![llength $missing]}] "view files" "[llength $expected] expected, missing or empty: $missing"
  set unlisted {}
  foreach name $expected {
    if {$name ni $listed} {
      lappend unlisted $name
    }
  }
  verdict [expr {[file exists $manifest_file] && ![llength $unlisted]}] "manifest" \
    "[llength $listed] entries, views not listed: $unlisted"

  # Layout copies
  foreach {name original} [list kirkbean_corr.gds $build_dir/final.gds kirkbean_corr.spef $build_dir/final.spef] {
    set copy [file join $view_dir $name]
    set same [expr {[file exists $copy] && [file exists $original] && ![catch {exec cmp -s $copy $original}]}]
    verdict $same "$name" "identical to $original: $same"
  }

  read_db $build_dir/final.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]

  # LEF: read by OpenROAD, with every RECT of the file in the database
  set lef_file [file join $view_dir kirkbean_corr.lef]
  set rect_lines 0
  set lef [open $lef_file]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*RECT\s} $line]} {
      incr rect_lines
    }
  }
  close $lef
  read_lef -library $lef_file
  set master [$db findMaster $design_top]
  if {$master eq "NULL"} {
    error "$lef_file has no macro $design_top"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set lef_rects 0
  foreach obstruction [$master getObstructions] {
    incr lef_rects
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      incr lef_rects [llength [$mpin getGeometry]]
    }
  }
  verdict [expr {$rect_lines == $lef_rects}] "LEF read" "$rect_lines RECT lines, $lef_rects shapes in the database"
  verdict [expr {$width == [$die dx] && $height == [$die dy] && [$master getType] eq "BLOCK"}] "LEF size" \
    "[expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, die [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um, class [$master getType]"

  # LEF pins against the block terminals
  set layout_pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[shifted [corners $box] [expr {-$die_x}] [expr {-$die_y}]]]
      }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  set differences {}
  set edges [dict create]
  dict for {name pin} $layout_pins {
    if {![dict exists $lef_pins $name]} {
      lappend differences "$name missing"
      continue
    }
    if {[dict get $lef_pins $name] ne $pin} {
      lappend differences "$name differs"
      continue
    }
    lassign $pin direction use shapes
    if {$use eq "SIGNAL"} {
      foreach shape $shapes {
        set edge [edge_of [lrange $shape 1 4] $width $height]
        if {$edge eq "inside"} {
          lappend differences "$name not on an edge"
        }
        dict incr edges "$edge [lindex $shape 0]"
      }
    }
  }
  dict for {name pin} $lef_pins {
    if {![dict exists $layout_pins $name]} {
      lappend differences "$name not in the layout"
    }
  }
  verdict [expr {![llength $differences]}] "LEF pins" \
    "[dict size $lef_pins] in the LEF, [dict size $layout_pins] in the layout, by edge and layer: $edges; differences: [lrange $differences 0 7]"

  set supply_pins {}
  dict for {name pin} $lef_pins {
    lassign $pin direction use shapes
    if {$use in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      verdict [expr {$layers eq "M9" && [llength $shapes] > 0}] "supply pin $name" \
        "[llength $shapes] shapes on $layers"
      lappend supply_pins $name
    }
  }
  verdict [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins" "$supply_pins"

  # LEF obstructions against the layout's shapes
  set obs [dict create]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL"} {
      dict lappend obs [$layer getName] [corners $obstruction]
    }
  }
  set pin_cover [dict create]
  dict for {name pin} $lef_pins {
    foreach shape [lindex $pin 2] {
      dict lappend pin_cover "$name [lindex $shape 0]" [lrange $shape 1 4]
    }
  }
  set full_layers {}
  dict for {layer rects} $obs {
    if {[covered [list 0 0 $width $height] $rects]} {
      lappend full_layers $layer
    }
  }

  set uncovered [dict create]
  set counted [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            foreach {layer rect} [via_boxes $via {*}[$shape getViaXY]] {
              tally $layer $name $rect
            }
          } else {
            tally [[$shape getTechLayer] getName] $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach {layer rect} [via_boxes $via {*}[$box getViaXY]] {
            tally $layer $name $rect
          }
        } else {
          tally [[$box getTechLayer] getName] $name [corners $box]
        }
      }
    }
  }
  set cell_layers {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name cell} $masters {
    foreach obstruction [$cell getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend cell_layers [$layer getName]
      }
    }
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend cell_layers [$layer getName]
          }
        }
      }
    }
  }
  set cell_layers [lsort -unique $cell_layers]
  set open_cell_layers {}
  foreach layer $cell_layers {
    if {$layer ni $full_layers} {
      lappend open_cell_layers $layer
    }
  }
  verdict [expr {![llength $open_cell_layers]}] "cell shapes" \
    "[dict size $masters] masters draw on $cell_layers, not covered whole: $open_cell_layers"
  set summary {}
  dict for {layer count} $counted {
    set misses [expr {[dict exists $uncovered $layer] ? [llength [dict get $uncovered $layer]] : 0}]
    lappend summary "$layer $count/$misses"
  }
  verdict [expr {[dict size $uncovered] == 0}] "layout shapes under obstructions" \
    "layers covered whole: $full_layers; wire and via shapes checked/uncovered by layer: $summary[expr {[dict size $uncovered] ? ", first uncovered: [lindex [dict get $uncovered [lindex [dict keys $uncovered] 0]] 0]" : ""}]"

  # M7 reservation: the block's M7 routing blockages, none of them under an obstruction or a pin
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [shifted [corners $box] [expr {-$die_x}] [expr {-$die_y}]]
    }
  }
  set blocked {}
  foreach stripe $stripes {
    set rects [expr {[dict exists $obs M7] ? [dict get $obs M7] : {}}]
    dict for {key shapes} $pin_cover {
      if {[lindex $key 1] eq "M7"} {
        lappend rects {*}$shapes
      }
    }
    foreach rect $rects {
      if {[overlaps $rect $stripe]} {
        lappend blocked [lmap value $stripe {expr {$value / 1000.0}}]
        break
      }
    }
  }
  set free_width 0
  foreach stripe $stripes {
    incr free_width [expr {[lindex $stripe 2] - [lindex $stripe 0]}]
  }
  verdict [expr {[llength $stripes] > 0 && ![llength $blocked]}] "M7 stripes free" \
    "[llength $stripes] stripes, [format %.1f [expr {100.0 * $free_width / $width}]] % of the width, blocked: $blocked"

  # M8 and M9 obstructions only on supply shapes
  set grid [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach {layer rect} [via_boxes $via {*}[$box getViaXY]] {
            dict lappend grid $layer [shifted $rect [expr {-$die_x}] [expr {-$die_y}]]
          }
        } else {
          dict lappend grid [[$box getTechLayer] getName] [shifted [corners $box] [expr {-$die_x}] [expr {-$die_y}]]
        }
      }
    }
  }
  set stray {}
  foreach layer {M8 M9} {
    if {![dict exists $obs $layer]} {
      continue
    }
    foreach rect [dict get $obs $layer] {
      if {![dict exists $grid $layer] || ![covered $rect [dict get $grid $layer]]} {
        lappend stray "$layer $rect"
      }
    }
  }
  set counts {}
  foreach layer {M8 M9} {
    lappend counts "$layer [expr {[dict exists $obs $layer] ? [llength [dict get $obs $layer]] : 0}]"
  }
  verdict [expr {![llength $stray]}] "M8 and M9 obstructions" "[join $counts {, }] rectangles, off the supply grid: [lrange $stray 0 3]"

  # Netlist ports
  set netlist_ports [dict create]
  set verilog [open [file join $view_dir kirkbean_corr.v]]
  set in_header 0
  while {[gets $verilog line] >= 0} {
    if {[regexp "^module $design_top\\M" $line]} {
      set in_header 1
      continue
    }
    if {!$in_header} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction range msb lsb name]} {
      if {$range eq ""} {
        dict set netlist_ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set netlist_ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $verilog
  verdict [expr {[dict size $netlist_ports] > 0}] "netlist ports" "[dict size $netlist_ports] ports of $design_top"

  # Liberty pins against the netlist ports
  set models [dict create]
  foreach corner {ss ss_early tt tt_early ff ff_early} {
    set lib_file [file join $view_dir kirkbean_corr_$corner.lib]
    if {[catch {read_liberty $lib_file} message]} {
      verdict 0 "Liberty $corner" $message
      continue
    }
    set library [sta::find_liberty kirkbean_corr_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design_top]}]
    if {$cell eq "NULL"} {
      verdict 0 "Liberty $corner" "no cell $design_top in $lib_file"
      continue
    }
    set lib_ports [dict create]
    set port_iterator [$cell liberty_port_iterator]
    while {[$port_iterator has_next]} {
      set port [$port_iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set lib_ports [$member name] [sta::liberty_port_direction $member]
        }
        $members finish
      } else {
        dict set lib_ports [$port name] [sta::liberty_port_direction $port]
      }
    }
    $port_iterator finish
    set differences {}
    dict for {name direction} $netlist_ports {
      if {![dict exists $lib_ports $name]} {
        lappend differences "$name missing"
      } elseif {[dict get $lib_ports $name] ne $direction} {
        lappend differences "$name [dict get $lib_ports $name], netlist $direction"
      }
    }
    set supplies {}
    dict for {name direction} $lib_ports {
      if {[dict exists $netlist_ports $name]} {
        continue
      }
      if {$name in $supply_pins} {
        lappend supplies $name
      } else {
        lappend differences "$name not in the netlist"
      }
    }
    verdict [expr {![llength $differences]}] "Liberty $corner pins" \
      "[dict size $lib_ports] pins, [dict size $netlist_ports] netlist ports, supply pins $supplies; differences: [lrange $differences 0 7]"
  }

  # Constraints stand alone
  set sdc_commands {
    current_design create_clock create_generated_clock set_clock_groups set_clock_latency
    set_clock_uncertainty set_clock_transition set_propagated_clock set_input_delay
    set_output_delay set_input_transition set_driving_cell set_load set_case_analysis
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_units
  }
  foreach {mode period} {func 977.5000 shift 10000.0000} {
    set sdc_file_view [file join $view_dir kirkbean_corr_$mode.sdc]
    if {[catch {open $sdc_file_view} sdc]} {
      verdict 0 "SDC $mode" $sdc
      continue
    }
    set command ""
    set problems {}
    set clock_line ""
    set count 0
    while {[gets $sdc line] >= 0} {
      append command $line "\n"
      if {![info complete $command] || [string index $line end] eq "\\"} {
        continue
      }
      set text [string trim $command]
      set command ""
      if {$text eq "" || [string index $text 0] eq "#"} {
        continue
      }
      set word [lindex [split $text] 0]
      incr count
      if {$word ni $sdc_commands} {
        lappend problems "unparsed '[string range $text 0 60]'"
      }
      if {[regexp {(^|[\s\{\"\[])/[A-Za-z]} $text]} {
        lappend problems "absolute path in '[string range $text 0 60]'"
      }
      if {[regexp {^create_clock -name clk } $text]} {
        set clock_line $text
      }
    }
    close $sdc
    if {[string trim $command] ne ""} {
      lappend problems "incomplete last command"
    }
    if {![regexp "\\-period $period\\M" $clock_line]} {
      lappend problems "clk period not $period"
    }
    verdict [expr {![llength $problems] && $count > 0}] "SDC $mode" "$count commands, problems: [lrange $problems 0 3]"
  }
} message]
if {$status} {
  verdict 0 "checks stopped" $message
}

# Arcs against the block's derated timing
# Safe side of each arc kind: a setup or hold requirement and a late (max) clock to output
# must not lie below the block's figure, an early (min) clock to output not above it. Late
# clock to output is read from the main model and early from the early one, setup and hold
# from both. Where a pin has several arcs that a timer could take, the least safe counts.
set safe_side {setup 1 hold 1 clock_to_output_max 1 clock_to_output_min -1}

foreach {corner channel} $sessions {
  if {[catch {close $channel} message]} {
    verdict 0 "timing session $corner" "failed, see [file join $work_dir timing_$corner.log]: [lindex [split $message \n] 0]"
  }
}

proc arc_verdict {corner key model own derated} {
  global safe_side optimism_limit pessimism_limit
  set margin [expr {[dict get $safe_side [lindex $key 0]] * ($model - $derated)}]
  verdict [expr {$margin >= -$optimism_limit && $margin <= $pessimism_limit}] "arc $corner $key" \
    [format "model %.2f ps, block with derates %.2f ps, margin %+.2f ps; without derates %.2f ps" \
      $model $derated $margin $own]
}

# Values of one arc kind over the groups of the given models
proc arc_values {models port type table} {
  global output_load
  set values {}
  foreach arcs $models {
    if {![dict exists $arcs $port $type]} {
      return {}
    }
    foreach timing [dict get $arcs $port $type] {
      lappend values [table_at $timing $table $output_load]
    }
  }
  return $values
}

set clock_to_output [dict create]
if {[catch {
  foreach corner {ss tt ff} {
    set block_arcs [dict create]
    set result_file [file join $work_dir timing_$corner.txt]
    if {![file exists $result_file]} {
      error "no timing result for $corner"
    }
    set result [open $result_file]
    while {[gets $result line] >= 0} {
      if {![regexp {^(derated|no_derate) (setup|hold|clock_to_output_max|clock_to_output_min) (\S+) (rise|fall) (-?[\d.]+)$} $line -> derates kind port edge value]} {
        close $result
        error "$result_file: unparsed line '$line'"
      }
      dict set block_arcs $derates "$kind $port $edge" $value
    }
    close $result

    set models [dict create]
    foreach {side name} [list max kirkbean_corr_$corner.lib min kirkbean_corr_${corner}_early.lib] {
      set lib_file [file join $view_dir $name]
      if {[file exists $lib_file]} {
        dict set models $side [model_arcs $lib_file [concat $input_ports $output_ports]]
      }
    }
    foreach port $input_ports {
      foreach {kind type} {setup setup_rising hold hold_rising} {
        foreach edge {rise fall} {
          set key "$kind $port $edge"
          set values [arc_values [dict values $models] $port $type ${edge}_constraint]
          if {![llength $values]} {
            verdict 0 "arc $corner $key" "no $type arc to clk in the models"
            continue
          }
          if {![dict exists $block_arcs no_derate $key] || ![dict exists $block_arcs derated $key]} {
            verdict 0 "arc $corner $key" "no path in the block's timing"
            continue
          }
          arc_verdict $corner $key [tcl::mathfunc::min {*}$values] \
            [dict get $block_arcs no_derate $key] [dict get $block_arcs derated $key]
        }
      }
    }
    foreach port $output_ports {
      foreach {side least_safe} {max min min max} {
        foreach edge {rise fall} {
          set key "clock_to_output_$side $port $edge"
          set model_name [expr {$side eq "max" ? "main" : "early"}]
          if {![dict exists $models $side]} {
            verdict 0 "arc $corner $key" "no $model_name model"
            continue
          }
          set values [arc_values [list [dict get $models $side]] $port rising_edge cell_$edge]
          if {![llength $values]} {
            verdict 0 "arc $corner $key" "no rising_edge arc from clk in the $model_name model"
            continue
          }
          if {![dict exists $block_arcs no_derate $key] || ![dict exists $block_arcs derated $key]} {
            verdict 0 "arc $corner $key" "no path in the block's timing"
            continue
          }
          set model [tcl::mathfunc::$least_safe {*}$values]
          if {$side eq "max"} {
            dict set clock_to_output $port $edge $corner $model
          }
          arc_verdict $corner $key $model [dict get $block_arcs no_derate $key] [dict get $block_arcs derated $key]
        }
      }
    }
  }
  dict for {port edges} $clock_to_output {
    dict for {edge corners} $edges {
      if {[dict exists $corners ss] && [dict exists $corners ff]} {
        set fast [dict get $corners ff]
        set slow [dict get $corners ss]
        verdict [expr {$fast < $slow}] "FF below SS $port $edge" [format "FF %.2f ps, SS %.2f ps" $fast $slow]
      }
    }
  }
} message]} {
  verdict 0 "arcs" $message
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_views: $failures failures"
if {$failures} {
  exit 1
}
