# Hand-off views of the finished block for one corner and mode
# VIEW_CORNER is ss, tt or ff and VIEW_MODE func or shift. VIEW_KIND liberty (the default in
# func) writes the late and early timing models of the corner, and constraints (the default
# in shift) the SDC of the mode, with the LEF abstract, netlist and copies in func. Each
# corner is written in a session of its own: with several corners loaded, the fast view
# would take the slow corner's clock-to-output delays and hide hold misses at the top.
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set corner_name [dict get {ss SS tt TT ff FF} $corner]
set view_kind [expr {[info exists ::env(VIEW_KIND)] ? $::env(VIEW_KIND) : ($view_mode eq "func" ? "liberty" : "constraints")}]
if {$view_kind ni {liberty constraints}} {
  error "unknown VIEW_KIND $view_kind"
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib [concat [stdcell_libs $corner_name] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Rectangles in database units
proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

proc inside {rect outer} {
  lassign $rect x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}]
}

# Parasitics
# The extraction is read before the constraints, as at sign-off, because the port budgets
# pick their reference register from the propagated clock arrivals.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $view_mode

# Timing model
# write_timing_model counts a port's driving cell into every arc of the model, clocks
# included, and adds its own load axis on top of the output load of the constraints, so
# both commands are skipped while the constraints are read. The port budgets then pick
# their reference register without the drivers, which is why the SDC views are written
# from sessions of their own.
if {$view_kind eq "liberty"} {
  if {$view_mode ne "func"} {
    error "the timing model is written in mode func only"
  }
  foreach command {set_driving_cell set_load} {
    rename ::$command ::held_$command
    proc ::$command {args} {}
  }
  read_sdc $sdc_file
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  set plain_lib $view_dir/kirkbean_corr_${corner}_plain.lib
  set model_lib $view_dir/kirkbean_corr_$corner.lib
  set early_lib $view_dir/kirkbean_corr_${corner}_early.lib
  write_timing_model -library_name kirkbean_corr_$corner -cell_name kirkbean_corr $plain_lib

  # Derates
  source flow/model_derates.tcl
  file delete $plain_lib
}

# Constraints of the mode
if {$view_kind eq "constraints"} {
  read_sdc $sdc_file
  write_sdc $view_dir/kirkbean_corr_$view_mode.sdc
}

if {$view_kind eq "constraints" && $view_mode eq "func"} {
  # LEF abstract
  # The pins are taken from write_abstract_lef and the obstructions written here. Its
  # -bloat_occupied_layers covers the whole of M7, reserved stripes included.
  set die [box_corners [$block getDieArea]]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [box_corners $box]
    }
  }
  if {![llength $stripes]} {
    error "no M7 reservation stripes in $build_dir/final.odb"
  }

  set obstructions [dict create]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    dict set obstructions $layer [list $die]
  }
  set open_m7 [list $die]
  foreach stripe $stripes {
    set open_m7 [subtract $open_m7 $stripe]
  }
  dict set obstructions M7 $open_m7

  # M8 and M9 carry only the supply grid: its straps and via pads there, less what the
  # supply pins already show.
  set pin_rects {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_rects [list [[$box getTechLayer] getName] [box_corners $box]]
      }
    }
  }
  foreach layer {M8 M9} {
    set shapes {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            if {[[$box getTechLayer] getName] eq $layer} {
              lappend shapes [box_corners $box]
            }
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] eq $layer} {
              lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        }
      }
    }
    set kept {}
    foreach shape [lsort -integer -index 1 [lsort -unique $shapes]] {
      set covered 0
      foreach pin $pin_rects {
        if {[lindex $pin 0] eq $layer && [inside $shape [lindex $pin 1]]} {
          set covered 1
          break
        }
      }
      foreach other $shapes {
        if {$other ne $shape && [inside $shape $other]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend kept $shape
      }
    }
    dict set obstructions $layer $kept
  }

  set pins_lef [file join $view_dir kirkbean_corr_pins.lef]
  write_abstract_lef $pins_lef
  set source [open $pins_lef]
  set lef [open $view_dir/kirkbean_corr.lef w]
  set found_obs 0
  while {[gets $source line] >= 0} {
    if {$line eq "  OBS"} {
      set found_obs 1
      break
    }
    puts $lef $line
  }
  close $source
  file delete $pins_lef
  if {!$found_obs} {
    error "no OBS section in the output of write_abstract_lef"
  }
  puts $lef "  OBS"
  dict for {layer rects} $obstructions {
    if {![llength $rects]} {
      continue
    }
    puts $lef "    LAYER $layer ;"
    foreach rect $rects {
      puts $lef "      RECT [join [lmap value $rect {format %.3f [expr {$value / 1000.0}]}]] ;"
    }
  }
  puts $lef "  END"
  puts $lef "END $design_top"
  puts $lef "END LIBRARY"
  close $lef

  # Netlist and layout copies
  write_verilog $view_dir/kirkbean_corr.v
  file copy -force $build_dir/final.gds $view_dir/kirkbean_corr.gds
  file copy -force $build_dir/final.spef $view_dir/kirkbean_corr.spef

  # Manifest
  set manifest [open $view_dir/MANIFEST w]
  puts $manifest "Kirkbean-CORR hand-off views of the finished block"
  puts $manifest ""
  foreach {file what} {
    kirkbean_corr.lef "LEF abstract: pins, supply pins on the M9 straps, obstructions with the reserved M7 stripes left open"
    kirkbean_corr_ss.lib "Liberty timing model, SS, func, clocks propagated, OCV derates included, late clock to output, no driving cells or output loads"
    kirkbean_corr_ss_early.lib "the same with early clock to output, the min library for hold"
    kirkbean_corr_tt.lib "Liberty timing model, TT, func, clocks propagated, OCV derates included, late clock to output, no driving cells or output loads"
    kirkbean_corr_tt_early.lib "the same with early clock to output, the min library for hold"
    kirkbean_corr_ff.lib "Liberty timing model, FF, func, clocks propagated, OCV derates included, late clock to output, no driving cells or output loads"
    kirkbean_corr_ff_early.lib "the same with early clock to output, the min library for hold"
    kirkbean_corr_func.sdc "constraints of mode func, written by the timer at TT"
    kirkbean_corr_shift.sdc "constraints of mode shift, written by the timer at TT"
    kirkbean_corr.v "scan-inserted netlist"
    kirkbean_corr.gds "layout with fill"
    kirkbean_corr.spef "extracted parasitics"
  } {
    puts $manifest [format "%-26s %s" $file $what]
  }
  close $manifest
}
