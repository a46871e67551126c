# ------------------------------------------------------------------
# report_timing.tcl
# Constraint checks and slow-corner timing of one stage and mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set stage $::env(FLOW_STAGE)
set mode  $::env(FLOW_MODE)
load_stage $stage

# Stops on an unconstrained endpoint or an input without a budget
check_constraints $constraints_dir/$mode.sdc
layout_estimates

set reports $results/reports
file mkdir $reports
set report $reports/${stage}.$mode.rpt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
puts [format "timing: %s %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
    $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
set summary [open $reports/${stage}.$mode.summary w]
puts $summary [format "%s %s %.3f %.2f %.3f %.2f" $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
