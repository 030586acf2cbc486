# Scan flops: every DFFHQN becomes its SDFH twin with SE on scan_en
# scan_replace fails on this kit, so the swap is done on the database. Both cells give
# QN = !D with SE low. Scan inputs stay open until the chains are stitched after global
# placement. The reset synchroniser flops have an asynchronous clear and are not swapped.
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $build_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining DFFHQN flops left after the swap"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set report [open $build_dir/reports/scan.txt w]
puts $report "flops swapped to SDFH $swapped"
close $report

write_db $build_dir/scan.odb
