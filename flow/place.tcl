# Placement

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally
global_placement -timing_driven -density $place_density

# Stitch scan chains by location
source [file dirname [info script]]/chains.tcl

# Repair slew, load and setup at the real clock; scan_en gets its buffer tree here
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Check and report
estimate_parasitics -placement
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/save.tcl
