# Hand-off views

source [file dirname [info script]]/settings.tcl
set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER is $::env(VIEW_CORNER), not one of SS, TT or FF"
}
set tag [string tolower $corner]
set work_dir $stage_dir/$tag
file mkdir $work_dir

# Read one corner's libraries and the routed database
# The layout stages load two corners. Only this corner is read here, so that the early and late
# figures of the model both come from it.
foreach file [corner_libs $corner $layout_flavours] {
  read_liberty $file
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Copy the constraints without the port drivers, with the tree built
# The top drives the ports with its own cells, so the model must not count a driving cell into
# the input arcs.
set sdc_copy $work_dir/func.sdc
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set copy [open $sdc_copy w]
puts $copy [lindex $lines 0]
puts $copy "set clock_tree_built 1"
set dropping 0
set dropped 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
    incr dropped
  }
  if {!$dropping} {
    puts $copy $line
  }
  if {![string match {*\\} $line]} {
    set dropping 0
  }
}
close $copy
puts "views: $sdc_copy written, $dropped set_driving_cell commands left out"

# Count the signal nets that have no wires
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "views: $unrouted of $signal_nets signal nets have no wires"

# Extract the routed wires, or estimate them from the placement where that is asked for
# The kit has a single rule set, so the three corners' SPEF files hold the same parasitics.
if {!$unrouted} {
  set spef $stage_dir/${top}_$tag.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {[info exists ::env(VIEW_PLACEMENT_ESTIMATES)] && $::env(VIEW_PLACEMENT_ESTIMATES) eq "1"} {
  puts "views: WARNING timing from placement estimates, no SPEF written"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  error "views: $unrouted signal nets are not routed, so no view is written from this database"
}

# Read the constraints once the wires are known
# The port budgets count from the register nearest the mean clock arrival, which is chosen as
# the file is read. scan_en is left free as in the layout stages, because held at 0 it has no
# arcs in the model.
read_sdc $sdc_copy
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the abstract, netlist and constraints in the slow corner's session only
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef

  # Leave out fill and tap cells, which have no timing view
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $stage_dir/$top.v
  file copy -force $sdc_copy $stage_dir/$top.sdc
}

# Write the timing model last, since it marks the corner as done
write_timing_model -library_name ${top}_$tag $stage_dir/${top}_$tag.lib
puts "views: $corner views written to $stage_dir"
