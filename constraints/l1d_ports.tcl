# ============================================================================
# l1d_ports.tcl  Port groups, drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set lsu_inputs    [get_ports -filter "direction == input"  lsu_*]
set lsu_outputs   [get_ports -filter "direction == output" lsu_*]
set l2_inputs     [get_ports -filter "direction == input"  l2_*]
set l2_outputs    [get_ports -filter "direction == output" l2_*]
set tex_inputs    [get_ports tex_in*]
set tex_outputs   [get_ports tex_out*]
set apb_inputs    [get_ports -filter "direction == input"  apb_*]
set apb_outputs   [get_ports -filter "direction == output" apb_*]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# West, north and south ports face an adjoining block, east ports the far
# side of the core.
set near_load_ff  4
set far_load_ff   44
set_load $near_load_ff [concat $lsu_outputs $tex_outputs]
set_load $far_load_ff  [concat $l2_outputs $apb_outputs $scan_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside  [at_mean_arrival clk]
set apb_outside   [at_mean_arrival pclk]

set lsu_budget    470
set l2_budget     590
set tex_budget    530
set apb_budget    [expr {0.5 * [get_property [get_clocks pclk] period]}]
set scan_budget   [expr {0.5 * [get_property [get_clocks clk]  period]}]

# LSU, west
set_input_delay   {*}$core_outside -max $lsu_budget   $lsu_inputs
set_input_delay   {*}$core_outside -min 0             $lsu_inputs
set_output_delay  {*}$core_outside -max $lsu_budget   $lsu_outputs
set_output_delay  {*}$core_outside -min 0             $lsu_outputs

# L2, east
set_input_delay   {*}$core_outside -max $l2_budget    $l2_inputs
set_input_delay   {*}$core_outside -min 0             $l2_inputs
set_output_delay  {*}$core_outside -max $l2_budget    $l2_outputs
set_output_delay  {*}$core_outside -min 0             $l2_outputs

# Texture, north in and south out
set_input_delay   {*}$core_outside -max $tex_budget   $tex_inputs
set_input_delay   {*}$core_outside -min 0             $tex_inputs
set_output_delay  {*}$core_outside -max $tex_budget   $tex_outputs
set_output_delay  {*}$core_outside -min 0             $tex_outputs

# APB, east
set_input_delay   {*}$apb_outside  -max $apb_budget   $apb_inputs
set_input_delay   {*}$apb_outside  -min 0             $apb_inputs
set_output_delay  {*}$apb_outside  -max $apb_budget   $apb_outputs
set_output_delay  {*}$apb_outside  -min 0             $apb_outputs

# Scan, east
set_input_delay   {*}$core_outside -max $scan_budget  $scan_inputs
set_input_delay   {*}$core_outside -min 0             $scan_inputs
set_output_delay  {*}$core_outside -max $scan_budget  $scan_outputs
set_output_delay  {*}$core_outside -min 0             $scan_outputs
