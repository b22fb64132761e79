# ============================================================================
# l1d_cell_count.tcl  Cell counts and area of a netlist database
# ============================================================================

read_db $::env(L1D_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]}                    { return macro }
    if {[string match TIE* $name]}            { return tie }
    if {[string match BUF* $name]}            { return buffer }
    if {[string match HB* $name]}             { return buffer }
    if {[string match INV* $name]}            { return inverter }
    if {[string match ICG* $name]}            { return clock_gate }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { return flop }
    if {[regexp {^(DHL|DLL)} $name]}          { return latch }
    return gate
}

# Tally
array set count {macro 0 tie 0 buffer 0 inverter 0 clock_gate 0 flop 0 latch 0 gate 0}
array set area  {macro 0 tie 0 buffer 0 inverter 0 clock_gate 0 flop 0 latch 0 gate 0}
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [cell_kind $master]
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$kind ne "macro" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        incr flavour($vt)
    }
}

set standard_kinds {tie buffer inverter clock_gate flop latch gate}
set all_cells   0
set cell_area   0.0
foreach kind $standard_kinds {
    incr all_cells $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
}
set logic_cells [expr {$all_cells - $count(buffer) - $count(tie)}]

# Report
set lines {}
lappend lines [format "%-28s %10s %14s" "cells" "count" "area (um2)"]
foreach kind [concat $standard_kinds macro] {
    lappend lines [format "%-28s %10d %14.1f" $kind $count($kind) $area($kind)]
}
lappend lines ""
lappend lines [format "%-28s %10d" "logic cells (no buf, tie)" $logic_cells]
lappend lines [format "%-28s %10d" "all standard cells" $all_cells]
lappend lines [format "%-28s %10.1f" "standard cell area (um2)" $cell_area]
lappend lines [format "%-28s %10.1f" "macro area (um2)" $area(macro)]
foreach vt {L R SL} {
    set share [expr {$all_cells ? 100.0 * $flavour($vt) / $all_cells : 0.0}]
    lappend lines [format "%-28s %10d %13.1f%%" "flavour $vt" $flavour($vt) $share]
}

set report [open $::env(L1D_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
