source [file dirname [info script]]/common.tcl

read_db $::env(BUILD_DIR)/place/placed.odb
set out $::env(STAGE_DIR)
write_def $out/pcr_core_placed.def

# GLOBAL ROUTE
# Congestion only, with the platform's layer adjustment. The database is not written back, and a
# router that gives up still leaves the placement picture.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
file delete $out/congestion.rpt
if {[catch {global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt} message]} {
  puts "global_route failed: $message"
}
