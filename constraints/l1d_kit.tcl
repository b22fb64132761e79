# ============================================================================
# l1d_kit.tcl  Tightened ASAP7 derates and transition limits
# ============================================================================

# Corner role
if {![info exists ::env(SIGNOFF_ROLE)]} {
    error "l1d_kit.tcl: SIGNOFF_ROLE is not set (slow, typical or fast)"
}
set corner_role $::env(SIGNOFF_ROLE)
if {$corner_role ni {slow typical fast}} {
    error "l1d_kit.tcl: unknown corner role '$corner_role'"
}

# ----------------------------------------------------------------------------
# Derate factors
# ----------------------------------------------------------------------------
set ocv_derate         0.05
set aging_derate       0.05
set hold_clock_derate  0.03
set macro_derate       0.10

set early_factor       [expr {1.0 - $ocv_derate}]
set late_factor        [expr {1.0 + $ocv_derate}]
set data_cell_late     $late_factor
set clock_cell_late    $late_factor
set macro_early        [expr {1.0 - $macro_derate}]
set macro_late         [expr {1.0 + $macro_derate}]

# Aging at SS slows every cell, macros included, on data and clock alike.
# At FF the capture clock is slowed further for the hold check.
switch $corner_role {
    slow {
        set data_cell_late   [expr {$late_factor * (1.0 + $aging_derate)}]
        set clock_cell_late  $data_cell_late
        set macro_late       [expr {$macro_late * (1.0 + $aging_derate)}]
    }
    fast {
        set clock_cell_late  [expr {$late_factor * (1.0 + $hold_clock_derate)}]
    }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# Nets
set_timing_derate -net_delay  -early         $early_factor
set_timing_derate -net_delay  -late          $late_factor

# Cells
set_timing_derate -cell_delay -early -data   $early_factor
set_timing_derate -cell_delay -late  -data   $data_cell_late
set_timing_derate -cell_delay -early -clock  $early_factor
set_timing_derate -cell_delay -late  -clock  $clock_cell_late

# Macros with a typical view only
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    set_timing_derate -cell_delay -early $macro_early [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  $macro_late  [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------
set_max_transition             70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# The fourth kit rule, non-leaf clock nets on M6 and M7 only, is a routing
# setting and is applied by the clock tree stage.
