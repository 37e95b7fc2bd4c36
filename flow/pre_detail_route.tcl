# Save the route after every detailed pass, so that a stopped run keeps its
# last pass. The router writes drt_iterN.odb into DRT_SNAPSHOT_DIR (default
# RESULTS_DIR/drt_snapshots) at the end of pass N, through its own snapshot
# option. No flow step restarts the router from such a database, but the probes
# and the ECO stage read it, so a stopped route can still be measured.
set snapshot_dir [expr {[info exists ::env(DRT_SNAPSHOT_DIR)] && $::env(DRT_SNAPSHOT_DIR) ne ""
  ? $::env(DRT_SNAPSHOT_DIR) : "$::env(RESULTS_DIR)/drt_snapshots"}]
file delete -force $snapshot_dir
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1
puts "pre_detail_route: route saved after each pass in $snapshot_dir"
