# ============================================================================
# l1d_synth_timing.tcl  Netlist timing at SS with the tightened kit
# ============================================================================

set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set reports     $::env(L1D_REPORTS)

# Slow libraries and macros
foreach library [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $library
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $library_dir/$macro.lib
}

read_db $::env(L1D_ODB)
read_sdc $::env(L1D_CONSTRAINTS)/l1d_func.sdc

# Constraint checks
check_setup -verbose > $reports/check_setup.txt

# Summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.txt

# One line per failing endpoint
set table [open $reports/setup_endpoints.txt w]
puts $table [format "%10s %6s  %-60s %s" "slack(ps)" "depth" "startpoint" "endpoint"]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    incr failing
    set depth [llength [get_property $path points]]
    puts $table [format "%10.1f %6d  %-60s %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
puts "failing setup endpoints: $failing"
