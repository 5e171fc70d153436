# Global-route guides of a stage

source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set guide_file $::env(GUIDE_FILE)

# Write the routes stored in the database
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "congestion_guides: writing the stored global routes of $::env(CHECK_INPUT)"
  write_guides $guide_file
  exit
}

# Otherwise route globally as the route stage does, without saving the database
# Take the layer reserves from the route stage where the settings do not hold them yet.
if {![info exists routing_reserve]} {
  set file [open [file dirname [info script]]/../flow/route.tcl]
  regexp {set routing_reserve \{([^\}]*)\}} [read $file] -> routing_reserve
  close $file
}
puts "congestion_guides: routing $::env(CHECK_INPUT) globally, reserves $routing_reserve"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer reserve} $routing_reserve {
  set_global_routing_layer_adjustment $layer $reserve
}
set report [file rootname $guide_file].congestion.rpt
file delete -force $report
global_route -allow_congestion -guide_file $guide_file -congestion_report_file $report
puts "congestion_guides: wrote $guide_file"
