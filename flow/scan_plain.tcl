# ============================================================================
# scan_plain.tcl  The exact set of flops allowed off the scan chains
# ============================================================================
# Every flop is a scan flop except the flops of the two reset synchronizers:
# their first and second stages and the core synchronizer's three port
# copies, which clear asynchronously where no ASAP7 scan flop can. Sourced
# by the global placement after the scan swap and by the scan stage before
# stitching, and by its self-test in plain tclsh.

set ::l1d_plain_flops {
  u_reset_sync_core.meta
  u_reset_sync_core.rst_n_sync
  u_reset_sync_core.g_ports.g_port[0].q
  u_reset_sync_core.g_ports.g_port[1].q
  u_reset_sync_core.g_ports.g_port[2].q
  u_reset_sync_apb.meta
  u_reset_sync_apb.rst_n_sync
}

# Register name of a flop instance: synthesis appends the cell type, as in
# u_reset_sync_core.meta$_DFF_PN0_, and the database escapes brackets, as in
# g_port\[0\]
proc l1d_register_name {instance} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $instance] {} name
  return $name
}

# Faults of a list of flop instances off the chains against the exact set:
# each flop that is not in the set, and each flop of the set that is absent.
# An empty result passes.
proc l1d_plain_flop_faults {instances} {
  set faults {}
  set seen [dict create]
  foreach instance $instances {
    set name [l1d_register_name $instance]
    if {$name ni $::l1d_plain_flops} {
      lappend faults "$instance is off the scan chains and not a reset synchronizer flop"
    }
    dict incr seen $name
  }
  foreach name $::l1d_plain_flops {
    if {![dict exists $seen $name]} {
      lappend faults "reset synchronizer flop $name is missing"
    } elseif {[dict get $seen $name] > 1} {
      lappend faults "reset synchronizer flop $name appears [dict get $seen $name] times"
    }
  }
  return $faults
}
