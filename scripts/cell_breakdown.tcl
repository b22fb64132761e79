# ============================================================================
# cell_breakdown.tcl  Instance count of a stage database by kind
# ============================================================================

# Reads L1D_ODB and writes L1D_REPORT. An instance that no rule below
# claims is counted as logic only if its master is a combinational standard
# cell, so that a new kind of inserted cell shows as unclassified.
read_db $::env(L1D_ODB)
set block [ord::get_db_block]

set kinds {
  macros         "SRAM macros"
  flops          "flip-flops"
  latches        "lockup latches"
  gates          "clock-gate copies"
  clock          "clock tree buffers and inverters"
  hold           "hold buffers"
  repair         "repair buffers (slew, load, wire, timing)"
  ports          "port buffers"
  scan_enable    "scan-enable buffers"
  gate_enable    "clock-gate enable buffers"
  ties           "tie cells"
  logic          "logic"
  taps           "tap cells"
  fill           "filler cells"
  unclassified   "unclassified"
}
set counts [dict create]
foreach {kind label} $kinds {
  dict set counts $kind 0
}

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $master]} {
    set kind taps
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    set kind fill
  } elseif {[string match ICG* $master]} {
    set kind gates
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    set kind flops
  } elseif {[string match DLL* $master] || [string match DHL* $master]} {
    set kind latches
  } elseif {[string match TIE* $master]} {
    set kind ties
  } elseif {[regexp {^(clkbuf|clkload|clkinv|cts_)} $name]} {
    set kind clock
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind ports
  } elseif {[string match scan_en_* $name]} {
    set kind scan_enable
  } elseif {[regexp {_(enable[0-9]+|root)$} $name]} {
    set kind gate_enable
  } elseif {[regexp {^(place|wire|load_slew|max_length|split|rebuffer|buffer|clone|gain|fanout)[0-9]*} $name] && [regexp {^(BUF|INV)} $master]} {
    set kind repair
  } elseif {[regexp {^(A|O|N|X|I|B|M|F|H|MAJ|MAJI)[A-Z0-9]*x[0-9p]+f?_ASAP7} $master]} {
    set kind logic
  } else {
    set kind unclassified
  }
  dict incr counts $kind
}

set total 0
set report [open $::env(L1D_REPORT) w]
puts $report "Written by scripts/cell_breakdown.tcl from $::env(L1D_ODB)"
puts $report ""
foreach {kind label} $kinds {
  set count [dict get $counts $kind]
  puts $report [format "%-44s %8d" $label $count]
  if {$kind ni {fill}} {
    incr total $count
  }
}
puts $report [format "%-44s %8d" "total, filler cells excluded" $total]
close $report

if {[dict get $counts unclassified] > 0} {
  utl::error FLW 60 "[dict get $counts unclassified] instances of no known kind, see $::env(L1D_REPORT)"
}
