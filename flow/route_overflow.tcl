# Global route: more passes against the overflow that the repairs leave

# The router's update after the last repair stops after three passes while the overflow is still falling.
# On run 21's database it stopped at 23 tracks over capacity. Two more updates with no edits, three passes
# each, took that to 9, and the next ones changed nothing. Routing every net afresh in the same session
# ended at 23 as well (trial h1 of runs/congestion.rst).
for {set update 0} {$update < 4} {incr update} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
