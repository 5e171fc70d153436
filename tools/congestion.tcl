# Congestion at global route

source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(CHECK_INPUT)
set report $::env(CONGESTION_REPORT)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer reserve} $routing_reserve {
  set_global_routing_layer_adjustment $layer $reserve
}

# Route a copy and list the crowded places
file delete -force $report
set clean [check_routability -allow_congestion -report_file $report]
if {![file exists $report]} {
  error "congestion: the router wrote no report to $report"
}

# Read each place, its excess and its nets
set places {}
set file [open $report]
set place {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    set place [list type [string trim [lindex [split $line :] 1]]]
  } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    dict set place nets [llength $sources]
  } elseif {[regexp {^comment:.*capacity:(\d+) usage:(\d+) congestion:(-?\d+)} $line -> capacity usage excess]} {
    dict set place capacity $capacity
    dict set place usage $usage
    dict set place excess $excess
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> lx ly ux uy]} {
    dict set place box [list $lx $ly $ux $uy]
    lappend places $place
    set place {}
  } elseif {$line ne "" && ![string match "*layer*" [string tolower $line]]} {
    error "congestion: unread line in $report: $line"
  }
}
close $file

# Report the places near the watched points and the worst ones
set watched [expr {[info exists ::env(CONGESTION_POINTS)] ? $::env(CONGESTION_POINTS) : {}}]
set watch_radius 10.0
puts [format "congestion: %d crowded places, route %s" [llength $places] [expr {$clean ? "clean" : "overflows"}]]
foreach {x y} $watched {
  set near 0
  set over 0
  foreach place $places {
    lassign [dict get $place box] lx ly ux uy
    if {abs(($lx + $ux) / 2 - $x) <= $watch_radius && abs(($ly + $uy) / 2 - $y) <= $watch_radius} {
      incr near
      if {[dict get $place excess] > 0} {
        incr over
      }
    }
  }
  puts [format "congestion: within %.0f um of (%.1f, %.1f): %d crowded, %d over capacity" $watch_radius $x $y $near $over]
}
foreach place [lrange $places 0 19] {
  puts [format "congestion: %-22s (%7.2f, %7.2f) capacity %3d usage %3d excess %2d, %d nets" \
    [dict get $place type] {*}[lrange [dict get $place box] 0 1] \
    [dict get $place capacity] [dict get $place usage] [dict get $place excess] [dict get $place nets]]
}
