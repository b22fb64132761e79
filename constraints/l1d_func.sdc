# ============================================================================
# l1d_func.sdc  Functional mode constraints
# ============================================================================

# ORFS reads a copy of this file from its results folder, so the shared
# pieces are found through L1D_CONSTRAINTS when the flow sets it.
if {[info exists ::env(L1D_CONSTRAINTS)]} {
    set constraints_dir $::env(L1D_CONSTRAINTS)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source $constraints_dir/l1d_kit.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift off: clock gates follow their enables and macro enables are live.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $constraints_dir/l1d_ports.tcl

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Every crossing is a two-flop synchronizer or data qualified by one, so its
# delay is bounded to one clk period, the shortest time a synchronizer takes.
set crossing_bound 1176

# clk to pclk: counters and status, held by the handshake
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk: no common edge, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk: drain level and requests, held by the handshake
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk: no common edge, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n reaches only the clear pins of its reset synchronizer.
set reset_bound 1176

# rst_n: asserted asynchronously, bounded to one clk period
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# rst_n: released through the synchronizer, so no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn: asserted asynchronously, bounded to one clk period
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
# presetn: released through the synchronizer, so no hold check
set_false_path -hold -from [get_ports presetn]
