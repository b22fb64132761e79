# ============================================================================
# check_slvt.tcl  Share of SLVT cells in a database
# ============================================================================
# openroad -no_init -no_splash -exit scripts/check_slvt.tcl, with L1D_ODB
# naming the database.

set limit_pct 35.0

if {![info exists ::env(L1D_ODB)] || ![file exists $::env(L1D_ODB)]} {
  puts "check_slvt: no database, set L1D_ODB"
  exit 1
}
read_db $::env(L1D_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_slvt: $::env(L1D_ODB) holds no design"
  exit 1
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic, so they are left out of the count
# to avoid diluting the share.
array set count {R 0 L 0 SL 0}
set physical 0
set macros   0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown $name
  }
}

if {[llength $unknown] > 0} {
  puts "check_slvt: [llength $unknown] instances of masters with no flavour, e.g. [lindex [lsort -unique $unknown] 0]"
  exit 1
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
  puts "check_slvt: no standard cells in $::env(L1D_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-22s %8s %8s" "flavour" "cells" "share"]
foreach flavour {R L SL} {
  puts [format "%-22s %8d %7.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "%-22s %8d" "logic cells" $cells]
puts [format "%-22s %8d" "taps, fill, decap" $physical]
puts [format "%-22s %8d" "macros" $macros]

set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit_pct} {
  puts [format "check_slvt: FAIL, SLVT %.1f%% of cells, limit %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "check_slvt: PASS, SLVT %.1f%% of cells, limit %.0f%%" $share $limit_pct]
