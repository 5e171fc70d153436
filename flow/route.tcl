# Routing

set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_classes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Route globally
# The reserves per layer are set in the settings, where the congestion check reads them too.
foreach {layer reserve} $routing_reserve {
  set_global_routing_layer_adjustment $layer $reserve
}
file delete -force $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt

# Count the gcell edges over capacity and the worst excess
# The router writes the report only when an edge is over capacity.
set overflow 0
set excess_max 0
if {[file exists $stage_dir/congestion.rpt]} {
  set file [open $stage_dir/congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
      incr overflow
    }
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      set excess_max [expr {max($excess_max, $excess)}]
    }
  }
  close $file
}

# Time the global routes
set wns_floor -50.0
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/global_paths.txt
report_checks -path_delay max -format full -fields {cap slew fanout net} -digits 1 >> $stage_dir/global_paths.txt
set wns [sta::worst_slack -max]
puts [format "route: %d gcell edges over capacity by up to %d tracks, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $overflow $excess_max $wns [sta::worst_slack -min]]

# Stop before detailed routing on overflow or a far miss
# An edge one track over still lies within the 10% of each layer held back for the detailed
# router. Every floorplan tried for run r18 left one to nine such edges, all at macro pin edges,
# channel mouths or the logic beside them, and detailed routing cleared each build to no marker.
# The router's markers still stop the stage.
set overflow_edges_max 5
set overflow_excess_max 1
if {$overflow > $overflow_edges_max || $excess_max > $overflow_excess_max || $wns < $wns_floor} {
  write_db $stage_dir/$top.global.odb
  error "route: global route not fit for detailed routing, see $stage_dir/congestion.rpt and global_paths.txt"
}

# Repair setup on the global routes and route the changes again
# Hold is left to the ECO stage, which repairs it on extracted wires. Repaired here on global-route
# estimates with a 5 ps margin, it took 3,067 buffers for 126 endpoints, and the extracted
# layout then read +7.6 ps (run r14).
repair_design
repair_timing -setup
report_hold_endpoints $stage_dir/hold_endpoints.txt 0
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check antennas on the global routes
# The ASAP7 kit has no antenna rules and no diode cell, so a count above zero stops the stage.
set antennas [check_antennas]
if {$antennas} {
  error "route: $antennas antenna violations on the global routes"
}

# Place decaps by their rule before detailed routing, which must see their M1 obstructions
source [file dirname [info script]]/decap.tcl

# Route in detail
set route_options [list -output_drc $stage_dir/drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  lappend route_options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route {*}$route_options

# Fill the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement

# Count what the router left
set markers 0
set file [open $stage_dir/drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "route: $markers router markers"

# Save before extraction, which drops the router's patches
source [file dirname [info script]]/save.tcl

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_constraints
foreach corner [dict keys $corner_kit] {
  puts "route: setup and hold at the $corner corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_tns -digits 1
set figures [open $stage_dir/figures.txt w]
puts $figures "router_markers $markers"
puts $figures "wns [sta::worst_slack -max]"
puts $figures "tns [sta::total_negative_slack -max]"
puts $figures "worst_hold [sta::worst_slack -min]"
close $figures
if {$markers} {
  error "route: $markers router markers, see $stage_dir/drc.rpt"
}
