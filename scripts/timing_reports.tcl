# ============================================================================
# timing_reports.tcl  Final timing by path group and port budget
# ============================================================================

set ::clock_tree_built 1
source flow/common.tcl

if {[llength $corners] != 1} {
  utl::error FLW 90 "timing_reports needs one corner loaded, not: $corners"
}
set corner     [lindex $corners 0]
set tag        [dict get $corner_tags $corner]
set mode       $::env(SIGNOFF_MODE)
set report_dir $::env(L1D_REPORTS)
set final_dir  $build_dir/final
file mkdir $report_dir

# Setup is signed off at SS with OCV and aging, hold at SS and at FF with the
# capture-clock derate.
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set sides  {setup max hold min}

# clk and pclk have no common period, which the crossing bounds cover
suppress_message STA 1010

read_db $final_dir/$design.odb
read_spef -corner $corner $final_dir/$design.spef
read_constraints

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
set macro_names {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  dict set macro_names [get_full_name $cell] 1
}

proc split_by_macro {pins} {
  set on_macro {}
  set on_register {}
  foreach pin $pins {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::macro_names $owner]} {
      lappend on_macro $pin
    } else {
      lappend on_register $pin
    }
  }
  return [list $on_register $on_macro]
}

lassign [split_by_macro [all_registers -clock_pins]] register_clocks macro_clocks
lassign [split_by_macro [all_registers -data_pins]]  register_data   macro_data
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

# Name, -from list, -to list; an empty list leaves that side open
set groups [list \
  "reg to reg"        $register_clocks $register_data \
  "macro to reg"      $macro_clocks    $register_data \
  "reg to macro"      $register_clocks $macro_data \
  "macro to macro"    $macro_clocks    $macro_data \
  "clock-gate enable" {}               $gate_enables]

# Port groups and budgets as the SDC sets them
set port_groups {lsu l2 tex apb scan}
foreach group $port_groups {
  lappend groups "$group in"  [set ::${group}_inputs]  {}
  lappend groups "$group out" {}                       [set ::${group}_outputs]
}

proc group_paths {from to side count} {
  set arguments [list -path_delay $side -group_path_count $count -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend arguments -from $from
  }
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  return $arguments
}

# ----------------------------------------------------------------------------
# Full reports, five worst endpoints a group
# ----------------------------------------------------------------------------
set worst {}
foreach check $checks {
  set side [dict get $sides $check]
  set path_report $report_dir/$check.rpt
  set handle [open $path_report w]
  puts $handle "$check, mode $mode, corner $tag, role $::env(SIGNOFF_ROLE)"
  close $handle

  foreach {name from to} $groups {
    if {[llength $from] == 0 && [llength $to] == 0} continue
    # One path comes back for each clock's path group, so the worst is
    # picked among them.
    set paths [find_timing_paths {*}[group_paths $from $to $side 1]]
    if {[llength $paths] == 0} {
      dict set worst $check $name {}
      continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    dict set worst $check $name [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    set handle [open $path_report a]
    puts $handle "\n[string repeat = 78]\n$name\n[string repeat = 78]"
    close $handle
    report_checks {*}[group_paths $from $to $side 5] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path_report
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set lines [list \
  "Timing of the final database, mode $mode, corner $tag" \
  "" \
  "Database    $final_dir/$design.odb" \
  "Parasitics  $final_dir/$design.spef" \
  "SDC         $::env(L1D_SDC), role $::env(SIGNOFF_ROLE)" \
  ""]

lappend lines [format "%-6s %12s %10s %12s" check "WNS (ps)" "TNS (ns)" "violations"]
foreach check $checks {
  set side [dict get $sides $check]
  lappend lines [format "%-6s %12.1f %10.2f %12d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd $side]] / 1000.0}] \
    [sta::endpoint_violation_count $side]]
}

foreach check $checks {
  lappend lines "" [format "%-18s %10s  %s" "$check group" "slack (ps)" "worst path"]
  dict for {name path} [dict get $worst $check] {
    if {$path eq ""} {
      lappend lines [format "%-18s %10s" $name "no path"]
      continue
    }
    lassign $path slack from to
    lappend lines [format "%-18s %10.1f  %s -> %s" $name $slack $from $to]
  }
}

# Port slack against each budget
lappend lines "" [format "%-6s %-4s %6s %12s %12s %12s" port dir ports "budget (ps)" "setup (ps)" "hold (ps)"]
foreach group $port_groups {
  foreach direction {in out} variable {inputs outputs} {
    set budget [set ::${group}_budget]
    set ports  [set ::${group}_$variable]
    set row    [list $group $direction [llength $ports] [format %.0f $budget]]
    foreach check {setup hold} {
      if {$check ni $checks || ![dict exists $worst $check "$group $direction"]} {
        lappend row -
        continue
      }
      set path [dict get $worst $check "$group $direction"]
      lappend row [expr {$path eq "" ? "no path" : [format %.1f [lindex $path 0]]}]
    }
    lappend lines [format "%-6s %-4s %6d %12s %12s %12s" {*}$row]
  }
}

set handle [open $report_dir/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
