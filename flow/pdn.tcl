# ============================================================================
# pdn.tcl  Rails, M8 and M9 mesh, macro connections
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails climb to the mesh through via stacks on narrow M7 spines under
# the M9 straps. pdngen cannot stack straight from M2 to M9 while M8 straps
# run parallel to the rails, and the spines also give the M7 to M8 vias a
# crossing. The cut pitches keep V6 and V8 apart as the rule deck wants.
set mesh_pitch  10.8
set mesh_offset 2.7

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# M5 stripes cross the M4 supply stripes of the data, dirty and buffer macros
# and climb to the M8 straps. Each climb lands a pad on M6 as tall as the
# strap, and M6 is the only horizontal layer over the field, so the stripes
# stand at 8.64 um: at 2.88 um the pads closed M6 inside every strap band and
# global route overflowed on M6 over the lanes (run 04). A macro draws at
# most 3 mW. A tag macro is only 6 um tall and can miss both straps of a net,
# so its stripes climb straight to the M7 spines instead, one of each net
# crossing every tag.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 8.64 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

define_pdn_grid -name tags -voltage_domains CORE -macro \
  -cells {fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid tags -layers {M4 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies

save_stage pdn
