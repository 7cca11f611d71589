read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(M1_SCRATCH)
set_thread_count $::env(NUM_CORES)

# branches on met1 to met3 only
# Every wire of the start is a blockage here, so the router adds the new branches and moves
# nothing else. The clock branch to the spare flop is on these layers too, because met4 is held.
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -congestion_report_file $::env(REPORTS_DIR)/m1_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/m1_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met3 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
write_def $::env(M1_SCRATCH_ROUTED)
