# ============================================================================
# timing_record.tcl  One-page transition and clock record
# ============================================================================
# tclsh scripts/timing_record.tcl FINAL_DIR RUN OUTPUT
# Reads the clock reports of both corners, the transition record and the
# commit noted by the finish stage, all in FINAL_DIR.

if {[llength $argv] != 3} {
  puts stderr "usage: timing_record.tcl FINAL_DIR RUN OUTPUT"
  exit 1
}
lassign $argv final_dir run output

proc fail {message} {
  puts stderr "timing_record: $message"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "no $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc verdict {value limit sense} {
  set met [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  return [expr {$met ? "met" : "missed"}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![regexp -line {^commit (\S+)$} [read_file $final_dir/source.txt] -> commit]} {
  fail "no commit line in $final_dir/source.txt"
}

# Skew and insertion of each clock, trunk layers from the slow report
set clocks {}
set trunk  {}
foreach corner {slow fast} tag {SS FF} {
  set report [read_file $final_dir/clock_report_$corner.txt]
  set found 0
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$} $line -> clock sinks earliest latest skew pin]} {
      lappend clocks [list $clock $tag $sinks $latest $skew]
      incr found
    }
    if {$corner eq "slow" && [regexp {^\s+(M\d)\s+([\d.]+) um\s+([\d.]+) %$} $line -> layer length share]} {
      lappend trunk $layer $length $share
    }
    if {$corner eq "slow"} {
      regexp {^trunk wire by layer \((\d+) nets\)} $line -> trunk_nets
      regexp {^trunk on M6 and M7 \(%\)\s+([\d.]+)\s+([\d.]+)} $line -> trunk_share trunk_target
      regexp {^skew \(ps\)\s+[\d.]+\s+([\d.]+)} $line -> skew_limit
      regexp {^insertion \(ps\)\s+[\d.]+\s+([\d.]+)} $line -> insertion_limit
    }
  }
  if {$found == 0} {
    fail "no clock rows in $final_dir/clock_report_$corner.txt"
  }
}
foreach name {trunk_nets trunk_share skew_limit insertion_limit} {
  if {![info exists $name]} {
    fail "no $name in $final_dir/clock_report_slow.txt"
  }
}
if {[llength $trunk] == 0} {
  fail "no trunk layers in $final_dir/clock_report_slow.txt"
}

# Worst transitions, pins over the limit and within the margin under it
set transitions {}
set record [read_file $final_dir/transition_record.txt]
foreach line [split $record \n] {
  if {[regexp {^(SS|FF)\s+(data|clock)\s+([\d.]+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(met|MISSED)\s+(\S+)$} $line -> tag net worst limit over near status pin]} {
    lappend transitions [list $tag $net $worst $limit $over $near $pin]
  }
}
if {![regexp -line {^Near\s+pins within ([\d.]+) ps} $record -> near_margin]} {
  fail "no margin line in $final_dir/transition_record.txt"
}
set near_margin [format %g $near_margin]
if {[llength $transitions] != 4} {
  fail "expected 4 transition rows in $final_dir/transition_record.txt, found [llength $transitions]"
}

# ----------------------------------------------------------------------------
# Page
# ----------------------------------------------------------------------------
proc table {header rows} {
  set widths {}
  foreach row [concat [list $header] $rows] {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "]] $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return $lines
}

set title "Kerkrade-L1D transition and clock record"
set page [list \
  ".. Written by scripts/timing_record.tcl (make timing-record) from run $run." \
  "   Edits are lost when the record is written again." \
  "" \
  [string repeat = [string length $title]] \
  $title \
  [string repeat = [string length $title]] \
  "" \
  "The figures on this page come from run $run, whose final database was built" \
  "at commit $commit. They were measured on the routed database with the" \
  "parasitics that the finish stage extracted, by scripts/transition_record.tcl" \
  "and scripts/clock_report.tcl, at SS with OCV and the aging derate and at FF" \
  "with the capture-clock derate. Timing through the SRAM macros rests on their" \
  "typical views and is an estimate." \
  "" \
  "1 Transitions" \
  "=============" \
  "" \
  "The table gives the worst transition on data and clock pins at each corner," \
  "the pin where it occurs, the number of pins over the limit and the number" \
  "within $near_margin ps under it." \
  ""]

set rows {}
foreach row $transitions {
  lassign $row tag net worst limit over near pin
  lappend rows [list $tag $net $limit $worst $over $near [verdict $worst $limit max] "``$pin``"]
}
lappend page {*}[table [list Corner Net "Limit (ps)" "Worst (ps)" Over "Within $near_margin ps" Verdict Pin] $rows]

lappend page "" "2 Clock-trunk layers" "====================" "" \
  "The table gives the routed wire length of the $trunk_nets clock-trunk nets on" \
  "each layer. A trunk net is a clock net that reaches no register clock pin." \
  ""
set rows {}
set total 0.0
foreach {layer length share} $trunk {
  lappend rows [list $layer $length $share]
  set total [expr {$total + $length}]
}
lappend rows [list Total [format %.1f $total] 100.0]
lappend page {*}[table {Layer "Length (um)" "Share (%)"} $rows] ""
lappend page "The share on M6 and M7 is $trunk_share%, against at least $trunk_target%," \
  "so the target is [verdict $trunk_share $trunk_target min]."

lappend page "" "3 Clock skew and insertion" "==========================" "" \
  "The table gives the insertion delay (latest arrival at a sink) and the skew" \
  "(spread of arrivals over the sinks) of each clock at each corner, against" \
  "$insertion_limit ps and $skew_limit ps." \
  ""
set rows {}
foreach row $clocks {
  lassign $row clock tag sinks latest skew
  lappend rows [list "``$clock``" $tag $sinks $latest [verdict $latest $insertion_limit max] \
    $skew [verdict $skew $skew_limit max]]
}
lappend page {*}[table {Clock Corner Sinks "Insertion (ps)" Verdict "Skew (ps)" Verdict} $rows]

set handle [open $output w]
puts $handle [join $page \n]
close $handle
puts "timing_record: wrote $output from run $run at $commit"
