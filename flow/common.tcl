# ============================================================================
# common.tcl  Libraries, corners, parasitics and constraints
# ============================================================================

# Thread count from the make target, default 8
set_thread_count [expr {[info exists ::env(L1D_THREADS)] ? $::env(L1D_THREADS) : 8}]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

set design          l1d
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set build_dir       [expr {[info exists ::env(L1D_BUILD)] ? $::env(L1D_BUILD) : "build/l1d"}]
set macro_masters   {fakeram_256x64 fakeram7_64x28 fakeram7_64x256}
set vt_flavours     {R L SL}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The fakeram views are typical only, so the same file serves every corner and
# the SDC carries their extra derate. The flow loads slow and fast. A session
# that writes or reads timing views loads its corners through L1D_CORNERS,
# typical among them.
set corners [expr {[info exists ::env(L1D_CORNERS)] ? $::env(L1D_CORNERS) : "slow fast"}]
set corner_tags {slow SS typical TT fast FF}

set cell_libraries {
  AO      211120.lib.gz
  OA      211120.lib.gz
  SIMPLE  211120.lib.gz
  INVBUF  220122.lib.gz
  SEQ     220123.lib
}

# The clock gates' CLK to GCLK arc carries the condition ENA + !ENA * SE.
# With scan_en held at 1 in shift the timer drops the arc, and every gated
# flop loses its clock. Shift sessions therefore read a copy of the SEQ
# library without that condition, as sign-off does.
proc gate_arc_copy {path} {
  set copy $::build_dir/liberty/[file tail $path]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set handle [open $path]
    set text   [read $handle]
    close $handle
    if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
      utl::error FLW 4 "no clock-gate arc condition in $path"
    }
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

define_corners {*}$corners

foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $vt_flavours {
    foreach {group release} $cell_libraries {
      set library $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
      if {$group eq "SEQ" && [info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
        set library [gate_arc_copy $library]
      }
      read_liberty -corner $corner $library
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------
# Only the floorplan reads LEF. Later stages take the libraries from the
# database.
proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc stage_db {stage} {
  return $::build_dir/$stage/$::design.odb
}

proc load_stage {stage} {
  read_db [stage_db $stage]
  setup_design
}

# Platform list of unused cells, with the SDFH scan flops freed for resizing
proc setup_design {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*}
  set_parasitics
  read_constraints
}

# Hold repair
# Most hold misses are at registers fed straight from input ports, whose
# minimum delay counts from the mean clock arrival, and at macro data pins.
# The platform bars the hold buffers (HB*xp67) with every other xp67 cell,
# and repair then strings four or five BUFx2 on each such input. The RVT
# hold buffers give 30 to 40 ps each at FF, and are freed for this step only.
proc repair_hold {} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10
  set_dont_use $delay_cells
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db [stage_db $stage]
  write_def $::build_dir/$stage/$::design.def
}

# ----------------------------------------------------------------------------
# Parasitics and routing layers
# ----------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. The values are the extraction rules' own. Signals stay on M2 to
# M7, and the clock tree stage narrows the clock layers itself.
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  # M6 is the only horizontal signal layer over the macro field, and its wide
  # pitch leaves the detailed router room, so it keeps 95% of its tracks.
  set_global_routing_layer_adjustment M6 0.05
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name in the SDC that matches nothing is only a warning to the reader, so
# the log of the read is searched for it and the stage stops.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(L1D_SDC)
  set log [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(not found|matched no|no matches).*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "SDC names [llength $misses] object(s) that match nothing"
  }
}

# Unconstrained endpoints, unclocked registers and loops all stop the stage.
# The reset ports carry a set_max_delay rather than an input delay, so the
# check for missing port delays is left out.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock \
    -generated_clocks
  set log [utl::teeStringEnd]
  set findings [regexp -all -line -inline {^Warning.*$} $log]
  if {[llength $findings] > 0} {
    utl::error FLW 2 "check_setup reports [llength $findings] finding(s)"
  }
}

# Every supply pin on its net and, once cells are legal, every net one
# connected grid. Before legalization cell rails lie off the row rails, so
# global placement checks the pins alone.
proc check_supplies {{grid 1}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 3 "$unconnected supply pins are on no net"
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build_dir/grid_$net.rpt
  }
}
