# ============================================================================
# transition_record.tcl  Worst transitions and clock-trunk share record
# ============================================================================
# openroad -no_init -no_splash -exit scripts/transition_record.tcl, with
# L1D_ODB naming the routed database and L1D_RECORD the page to write.
# The trunk share is the figure that scripts/clock_report.tcl writes, read
# from L1D_CLOCK_REPORT (default: the final stage's slow report).

set ::clock_tree_built 1
source flow/common.tcl

set data_limit_ps   70.0
set clock_limit_ps  45.0
set trunk_target    90.0
set near_margin_ps  5.0

foreach name {L1D_ODB L1D_RECORD} {
  if {![info exists ::env($name)]} {
    utl::error FLW 60 "transition_record: set $name"
  }
}
set odb          $::env(L1D_ODB)
set record_path  $::env(L1D_RECORD)
set clock_report [expr {[info exists ::env(L1D_CLOCK_REPORT)] ? $::env(L1D_CLOCK_REPORT) : "$build_dir/final/clock_report_slow.txt"}]
set work_dir     [file dirname $record_path]
file mkdir $work_dir

if {![file exists $odb]} {
  utl::error FLW 61 "transition_record: no database $odb"
}
if {[lsort $corners] ne {fast slow}} {
  utl::error FLW 62 "transition_record needs the slow and fast corners loaded, not: $corners"
}

read_db $odb
setup_design
if {![design_is_routed]} {
  utl::error FLW 63 "transition_record: $odb has unrouted nets"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction goes through a SPEF so that both corners are annotated.
# L1D_SPEF names the final stage's own extraction instead.
if {[info exists ::env(L1D_SPEF)]} {
  set spef $::env(L1D_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $work_dir/transition_record.spef
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Worst transitions
# ----------------------------------------------------------------------------
# OpenSTA lists the pins of a propagated clock tree against the data limit
# (70 ps), so the limit column of its listing is not used. Every pin of the
# clock network as STA traces it, through the clock gates, is held to 45 ps
# here and every other pin to 70 ps.
set clock_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set clock_pins [get_full_name $pin] 1
  }
}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    dict set clock_pins [get_full_name $port] 1
  }
}
if {[dict size $clock_pins] == 0} {
  utl::error FLW 64 "transition_record: no clock network found"
}

# A line that does not parse stops the record.
set pin_count [sta::network_pin_count]
set rows      {}
set misses    {}
foreach corner {slow fast} {
  set listing $work_dir/slew_$corner.rpt
  report_check_types -max_slew -scenes $corner -max_count $pin_count -digits 2 -no_line_splits > $listing
  set handle [open $listing]
  set lines  [split [read $handle] \n]
  close $handle

  set worst [dict create data {0.0 -} clock {0.0 -}]
  set near  [dict create data 0 clock 0]
  set over  [dict create data 0 clock 0]
  set pins  0
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+( \((VIOLATED|MET)\))?$} $line -> pin slew]} {
      utl::error FLW 65 "transition_record: unparsed line in $listing: $line"
    }
    set class [expr {[dict exists $clock_pins $pin] ? "clock" : "data"}]
    if {$slew > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slew $pin]
    }
    set limit [expr {$class eq "clock" ? $clock_limit_ps : $data_limit_ps}]
    if {$slew > $limit} {
      dict incr over $class
    } elseif {$slew > $limit - $near_margin_ps} {
      dict incr near $class
    }
    incr pins
  }
  if {$pins == 0} {
    utl::error FLW 66 "transition_record: no slew checks at $corner"
  }

  set tag [dict get $corner_tags $corner]
  foreach {class limit} [list data $data_limit_ps clock $clock_limit_ps] {
    lassign [dict get $worst $class] slew pin
    set verdict met
    if {$slew > $limit} {
      set verdict MISSED
      lappend misses "$tag $class transition over [format %.0f $limit] ps"
    }
    lappend rows [format "%-6s %-6s %10.1f %10.0f %6d %6d  %-7s %s" $tag $class $slew $limit \
      [dict get $over $class] [dict get $near $class] $verdict $pin]
  }
}

# ----------------------------------------------------------------------------
# Clock-trunk layers
# ----------------------------------------------------------------------------
set trunk_share ""
if {[file exists $clock_report]} {
  set handle [open $clock_report]
  regexp -line {^trunk on M6 and M7 \(%\)\s+([\d.]+)} [read $handle] -> trunk_share
  close $handle
}
if {$trunk_share eq ""} {
  set trunk_row [format "%-30s %8s %8.0f  %s" "clock trunk on M6 and M7 (%)" - $trunk_target "NOT MEASURED"]
  lappend misses "trunk share not measured"
} else {
  set verdict [expr {$trunk_share >= $trunk_target ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    lappend misses "trunk share under [format %.0f $trunk_target]%"
  }
  set trunk_row [format "%-30s %8.1f %8.0f  %s" "clock trunk on M6 and M7 (%)" $trunk_share $trunk_target $verdict]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set page [list \
  "Kerkrade-L1D transitions and clock-trunk layers" \
  "" \
  "Database    $odb" \
  "Parasitics  $spef, OpenRCX with the platform rules" \
  "Corners     SS and FF, every pin of the design" \
  "Near        pins within $near_margin_ps ps under the limit, over counts those above it" \
  "" \
  [format "%-6s %-6s %10s %10s %6s %6s  %-7s %s" corner net "worst (ps)" "limit (ps)" over near verdict pin] \
  {*}$rows \
  "" \
  [format "%-30s %8s %8s  %s" figure measured "at least" verdict] \
  $trunk_row \
  "" \
  "Trunk share from $clock_report" \
]
set handle [open $record_path w]
puts $handle [join $page \n]
close $handle
puts [join $page \n]

if {[llength $misses] > 0} {
  utl::error FLW 67 "transition_record: [join $misses {, }]"
}
