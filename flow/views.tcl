# ============================================================================
# views.tcl  Abstract, netlist, Liberty and SDC views
# ============================================================================

set ::clock_tree_built 1
source flow/common.tcl

set view      $::env(L1D_VIEW)
set final_dir $build_dir/final

# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold at the top. So each timing view is written by a session of
# its own, with only its corner loaded.
if {[llength $corners] != 1} {
  utl::error FLW 70 "a view needs one corner loaded, not: $corners"
}
set corner [lindex $corners 0]
set tag    [string tolower [dict get $corner_tags $corner]]

read_db $final_dir/$design.odb
set block [ord::get_db_block]

if {$view ni {abstract liberty sdc}} {
  utl::error FLW 71 "unknown view '$view'"
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
  set lef_path $final_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_path.bloated

  # The bloated abstract blocks the whole outline on every layer that
  # holds a shape, M8 and M9 and the implants too. The chip routes and
  # joins its mesh over the block, so M8 and M9 get the grid's own shapes
  # instead. The M9 stripes are the supply pins already. Implant layers
  # are left out.
  set dbu [$block getDbUnitsPerMicron]
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        dict lappend grid $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {floor(1000.0 * [$box xMin] / $dbu) / 1000}] \
          [expr {floor(1000.0 * [$box yMin] / $dbu) / 1000}] \
          [expr {ceil(1000.0 * [$box xMax] / $dbu) / 1000}] \
          [expr {ceil(1000.0 * [$box yMax] / $dbu) / 1000}]]
      }
    }
  }

  set handle [open $lef_path.bloated]
  set lines  [split [read $handle] \n]
  close $handle
  set output     {}
  set section    {}
  set layer      {}
  set pin_shapes {}
  foreach line $lines {
    if {$section eq "obstruction" && [regexp {^  END\s*$} $line]} {
      foreach layer [lsort [dict keys $grid]] {
        set shapes [lsort -unique [lmap shape [dict get $grid $layer] {
          if {[string trim $shape] in $pin_shapes} continue
          set shape
        }]]
        if {[llength $shapes] > 0} {
          lappend output "    LAYER $layer ;" {*}$shapes
        }
      }
      set section {}
    } elseif {[regexp {^  PIN (VDD|VSS)$} $line]} {
      set section supply
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
      set section {}
    } elseif {$line eq "  OBS"} {
      set section obstruction
      set layer {}
    } elseif {$section eq "supply" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend pin_shapes [format "RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    } elseif {$section eq "obstruction"} {
      regexp {^    LAYER (\S+) ;$} $line -> layer
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} continue
    }
    lappend output $line
  }
  set handle [open $lef_path w]
  puts -nonewline $handle [join $output \n]
  close $handle
  file delete $lef_path.bloated

  # Netlists with and without the physical cells, and the committed SDC
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
        lappend physical_cells $name
      }
    }
  }
  write_verilog -remove_cells $physical_cells $final_dir/$design.v
  write_verilog -include_pwr_gnd $final_dir/${design}_physical.v

  foreach file [glob constraints/*.sdc constraints/*.tcl] {
    file copy -force $file $final_dir
  }
}

# ----------------------------------------------------------------------------
# Liberty timing abstract
# ----------------------------------------------------------------------------
# The SPEF goes in before the SDC, as in sign-off, so the port budgets count
# from the clock arrival of the routed tree.
if {$view eq "liberty"} {
  read_spef -corner $corner $final_dir/$design.spef

  # The model would count the clock port's driving cell into every arc, and
  # set_drive does not override it, so the SDC's drivers are skipped here.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints
  set liberty_path $final_dir/${design}_$tag.lib
  write_timing_model -library_name ${design}_$tag -cell_name $design $liberty_path.model

  # The model writes the supplies as plain inputs with no arcs. They become
  # pg_pins at the corner's voltage, so a reader does not take them for
  # unconstrained signal inputs.
  set handle [open $liberty_path.model]
  set model  [read $handle]
  close $handle
  if {![regexp -line {^\s*nom_voltage\s*:\s*([\d.]+);} $model -> voltage]} {
    utl::error FLW 72 "no nom_voltage in $liberty_path.model"
  }
  regsub -line {^(\s*nom_voltage\s*:.*)$} $model "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" model
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
    if {[regsub $pin $model "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" model] != 1} {
      utl::error FLW 73 "no plain pin $net in $liberty_path.model"
    }
  }
  set handle [open $liberty_path w]
  puts -nonewline $handle $model
  close $handle
  file delete $liberty_path.model
}

# ----------------------------------------------------------------------------
# SDC of one mode as timed at this corner
# ----------------------------------------------------------------------------
if {$view eq "sdc"} {
  read_spef -corner $corner $final_dir/$design.spef
  read_constraints
  set mode $::env(SIGNOFF_MODE)
  write_sdc -no_timestamp -digits 4 $final_dir/${design}_${mode}_$tag.sdc

  # Figures that the read-back of this SDC must reproduce
  set figures [open $final_dir/${design}_${mode}_$tag.slack w]
  puts $figures [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $figures [format "hold  %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $figures
}
