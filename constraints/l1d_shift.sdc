# ============================================================================
# l1d_shift.sdc  Scan shift mode constraints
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
# The tester drives both clocks in phase during shift, and chains that pass
# from one clock to the other hold a lockup latch, so the two are timed
# together.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source $constraints_dir/l1d_kit.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift on: clock gates open, macro enables low and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Capture from data pins
# With scan_en at 1 every scan flop loads SI, so no data pin captures in this
# mode. The functional crossings between clk and pclk reach only data pins,
# and their hold checks are cut here; their setup keeps the bound of the
# shift period. The scan-shift simulation loads and unloads every chain
# through every flop with scan_en at 1. Chain hops between the clocks end on
# SI pins and keep both checks.
set clk_data_pins  [get_pins -quiet -of_objects [all_registers -clock clk -cells]  -filter "lib_pin_name == D"]
set pclk_data_pins [get_pins -quiet -of_objects [all_registers -clock pclk -cells] -filter "lib_pin_name == D"]
if {[llength $pclk_data_pins] > 0} {
    set_false_path -hold -from [get_clocks clk]  -to $pclk_data_pins
}
if {[llength $clk_data_pins] > 0} {
    set_false_path -hold -from [get_clocks pclk] -to $clk_data_pins
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $constraints_dir/l1d_ports.tcl

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_bound 1176

# rst_n: asserted asynchronously, bounded as in func
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# rst_n: released through the synchronizer, so no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn: asserted asynchronously, bounded as in func
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
# presetn: released through the synchronizer, so no hold check
set_false_path -hold -from [get_ports presetn]
