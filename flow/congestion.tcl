# Congestion map at placement

# Route the placed database globally, with the routing capacity reserve of
# the real run, and write the router's usage per gcell. Run under -gui with
# an offscreen display, since the heat map lives in the GUI.
read_db $::env(RESULTS_DIR)/3_place.odb
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal Metal2-Metal5
source $::env(BLOCK_FLOW)/routing_capacity.tcl
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
gui::dump_heatmap Routing $::env(REPORTS_DIR)/place_congestion.csv
puts "congestion: wrote $::env(REPORTS_DIR)/place_congestion.csv"
exit
