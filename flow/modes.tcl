# Mode changes inside a flow session
# Reading the shift constraints on top of func's leaves func's bound on the raw resets to the
# reset synchronisers, which hides their removal check in shift; this takes it off again.
proc clear_func_reset_exceptions {} {
  global reset_sync_regs
  set resets [get_ports {rst_n ring_rst_n}]
  unset_path_exceptions -setup -from $resets -to $reset_sync_regs
  unset_path_exceptions -hold -from $resets -to $reset_sync_regs
}
