# ============================================================================
# finish.tcl  Fill, final database, GDS and parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/common.tcl

set final_dir [file normalize $build_dir/final]
file mkdir $final_dir

load_stage eco
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells added after routing can break spacing to
# the wires above them. Each Vt needs its own, since a gap takes the implant
# of the cells beside it.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
# The supply rules of the grid stage travel in the database, but not through
# a DEF: run 08's route database, read back from DEF, had none, and 874,442
# supply pins of fill, tree and repair cells stayed on no net. They are
# stated again here (the same rule twice is kept once).
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------
save_stage final

# The commit that the views and records name as their source
set source [open $final_dir/source.txt w]
puts $source "commit [exec git describe --always --dirty --abbrev=7]"
close $source

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the platform's technology file, whose LEF paths
# count from the DEF's folder. A path that misses drops the signal vias with
# only a warning, so the copy written here names them from the final folder.
proc relative_to {folder path} {
  set from [file split [file normalize $folder]]
  set to   [file split [file normalize $path]]
  set k 0
  while {$k < [llength $from] && [lindex $from $k] eq [lindex $to $k]} {
    incr k
  }
  return [file join {*}[lrepeat [expr {[llength $from] - $k}] ..] {*}[lrange $to $k end]]
}

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavour $vt_flavours {
  lappend lefs      $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}

set template [open $platform_dir/KLayout/asap7.lyt]
set tech     [read $template]
close $template
set entries  [join [lmap lef $lefs {string cat <lef-files> [relative_to $final_dir $lef] </lef-files>}] {}]
regsub {<lef-files>.*?</lef-files>} $tech $entries tech

# The DEF's soft placement blockages would stream on a layer that the kit's
# map does not hold, so the copy leaves them out.
regsub {<produce-placement-blockages>true<} $tech {<produce-placement-blockages>false<} tech
set lyt [open $final_dir/$design.lyt w]
puts -nonewline $lyt $tech
close $lyt

# The kit has no layout for the fakeram macros, so they stream as empty
# cells (black boxes). Any other cell without layout stops the stage.
set ::env(GDS_ALLOW_EMPTY) [join $macro_masters |]
set stream_log $final_dir/gds.log

# The reader joins a short end segment with an explicit extension to the
# segment before it and then loses the end of the wire (run 12 with the size
# ECO: 9 wires and vias missing in sign-off's lvs). The stream reads a copy
# of the DEF in which each such segment is a path of its own; see the script.
set stream_def $final_dir/${design}_stream.def
if {[catch {exec python3 flow/def_stream.py $final_dir/$design.def $stream_def} message]} {
  utl::error FLW 46 "DEF copy for the stream failed: $message"
}
utl::info FLW 47 $message
set status [catch {
  exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$stream_def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$final_dir/$design.gds \
    -rd tech_file=$final_dir/$design.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log
} message]

set stream    [open $stream_log]
set streamed  [read $stream]
close $stream
set black_boxes [regexp -all -inline {LEF Cell '([^']+)' ignored} $streamed]
set black_boxes [lmap {line name} $black_boxes {set name}]

# A LEF that KLayout cannot find shows only as a warning on each via it
# meets, so every warning but the DEF's unit note and the skipped placement
# blockages stops the stage.
set errors      [regexp -all -line -inline {^.*\[ERROR\].*$} $streamed]
set warnings    [regexp -all -line -inline {^Warning:.*$} $streamed]
set warnings    [lsearch -all -inline -not $warnings {*DEF UNITS does not match*}]
set warnings    [lsearch -all -inline -not $warnings {*No mapping for purpose 'BLOCKAGE'*}]
if {$status || [llength $errors] > 0 || [llength $warnings] > 0 || ![file exists $final_dir/$design.gds]} {
  utl::error FLW 41 "GDS stream failed, see $stream_log: [lrange [concat $errors $warnings] 0 4]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The router's patches go with extraction, so it comes after the writes.
# The SPEF serves this session's figures, the timing views and the clock
# report, each read for its corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final_dir/$design.spef
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr fill_count
  }
}

set summary [open $final_dir/summary.txt w]
puts $summary [format "%-24s %d"   "filler cells"        $fill_count]
puts $summary [format "%-24s %s"   "black-box macros"    [lsort -unique $black_boxes]]
puts $summary [format "%-24s %.0f" "cell area (um2)"     [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "%-24s %.1f" "utilization (%)"     [expr {[rsz::utilization] * 100}]]
close $summary

report_worst_slack -max -digits 1 >> $final_dir/summary.txt
report_tns                -digits 1 >> $final_dir/summary.txt
report_worst_slack -min -digits 1 >> $final_dir/summary.txt
