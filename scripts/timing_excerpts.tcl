# ============================================================================
# timing_excerpts.tcl  Short timing excerpts for a run record
# ============================================================================
# tclsh scripts/timing_excerpts.tcl REPORT_DIR EXCERPT_DIR SET...

if {[llength $argv] < 3} {
  puts stderr "usage: timing_excerpts.tcl REPORT_DIR EXCERPT_DIR SET..."
  exit 1
}
lassign $argv report_dir excerpt_dir
set sets [lrange $argv 2 end]
file mkdir $excerpt_dir

proc read_file {path} {
  if {![file exists $path]} {
    puts stderr "timing_excerpts: no $path"
    exit 1
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Worst path of a group in a full report, from Startpoint to its slack line
proc worst_path {report group} {
  set lines [split $report \n]
  set start [lsearch -exact $lines $group]
  if {$start < 0} {
    return {}
  }
  set worst {}
  set worst_slack {}
  set path {}
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match "=====*" $line]} break
    if {[string match "Startpoint:*" $line]} {
      set path {}
    }
    lappend path $line
    if {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst [lrange $path [lsearch -glob $path Startpoint:*] end]
      }
      set path {}
    }
  }
  return $worst
}

# The clock tree lines of a path collapse to one line each side, up to the
# clock pin of the launching or capturing register. A side whose register
# is not found keeps its lines.
proc collapse_clock_tree {path} {
  regexp -line {^Startpoint: (\S+)} [join $path \n] -> start
  regexp -line {^Endpoint: (\S+)} [join $path \n] -> end
  set output  {}
  set skipped {}
  set marker  {}
  foreach line $path {
    if {$marker ne ""} {
      if {[string first "$marker/" $line] >= 0} {
        lappend output [format "%*s(%d clock tree lines)" 27 "" [llength $skipped]] $line
        set marker {}
        set skipped {}
      } elseif {[string match "*data arrival time*" $line] || [string match "*clock uncertainty*" $line]} {
        lappend output {*}$skipped $line
        set marker {}
        set skipped {}
      } else {
        lappend skipped $line
      }
      continue
    }
    lappend output $line
    if {[string match "*clock source latency*" $line]} {
      set marker [expr {[lsearch -glob $output "*data arrival time*"] < 0 ? $start : $end}]
    }
  }
  return [concat $output $skipped]
}

foreach set $sets {
  set summary [read_file $report_dir/$set/summary.txt]
  set excerpt [list "Excerpt of $report_dir/$set, written by scripts/timing_excerpts.tcl" "" \
    {*}[split [string trimright $summary] \n]]

  # The worst group of each check, with its worst path
  foreach check {setup hold} {
    set path_report $report_dir/$set/$check.rpt
    if {![file exists $path_report]} continue
    set worst_group {}
    set worst_slack {}
    set inside 0
    foreach line [split $summary \n] {
      if {[regexp "^$check group" $line]} {
        set inside 1
        continue
      }
      if {$inside && [string trim $line] eq ""} {
        break
      }
      if {$inside && [regexp {^(.{18}) +(-?[\d.]+)  } $line -> group slack]} {
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          set worst_group [string trim $group]
        }
      }
    }
    if {$worst_group eq ""} {
      puts stderr "timing_excerpts: no $check group with a path in $report_dir/$set/summary.txt"
      exit 1
    }
    set path [worst_path [read_file $path_report] $worst_group]
    if {[llength $path] == 0} {
      puts stderr "timing_excerpts: group '$worst_group' has no path in $path_report"
      exit 1
    }
    lappend excerpt "" "Worst $check path, group $worst_group" "" {*}[collapse_clock_tree $path]
  }

  set handle [open $excerpt_dir/timing_$set.txt w]
  puts $handle [join $excerpt \n]
  close $handle
  puts "timing_excerpts: wrote $excerpt_dir/timing_$set.txt"
}
