# Placement

source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold down the density under the shared pin channel
# The capture logic of two macros gathers where their channel opens under the north row, and its
# own nets overflowed the global routes there (run r05).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $mouth_macros west_role east_role
foreach inst [$block getInsts] {
  foreach role $mouth_macros {
    if {[[$inst getMaster] isBlock] && [string match [dict get $macro_roles $role] [$inst getName]]} {
      set macro_box($role) [$inst getBBox]
    }
  }
}
set mouth_lx [expr {double([$macro_box($west_role) xMax]) / $dbu}]
set mouth_ux [expr {double([$macro_box($east_role) xMin]) / $dbu + $mouth_reach}]
set mouth_uy [expr {double([$macro_box($east_role) yMin]) / $dbu}]
set mouth_ly [expr {$mouth_uy - $mouth_depth}]
set mouth_blockage [create_blockage -region [list $mouth_lx $mouth_ly $mouth_ux $mouth_uy] -max_density $mouth_density]
puts [format "place: density held to %d%% in %.2f %.2f %.2f %.2f" $mouth_density $mouth_lx $mouth_ly $mouth_ux $mouth_uy]

# Hold down the density in the channel itself
# At 909 ps the timing-driven placer filled 29% of the channel with logic that has no pin on
# either macro, against 18% at 1.0 GHz, and L5's pin edge overflowed in five places (run r26).
set channel_ux [expr {double([$macro_box($east_role) xMin]) / $dbu}]
set channel_uy [expr {double([$macro_box($east_role) yMax]) / $dbu}]
set channel_blockage [create_blockage -region [list $mouth_lx $mouth_uy $channel_ux $channel_uy] -max_density $mouth_density]
puts [format "place: density held to %d%% in %.2f %.2f %.2f %.2f" $mouth_density $mouth_lx $mouth_uy $channel_ux $channel_uy]

# Place globally
global_placement -timing_driven -density $place_density

# Drop the partial blockage before legalizing
# Only the global placer needs it, and check_placement counts the taps under it as faults.
odb::dbBlockage_destroy $mouth_blockage
odb::dbBlockage_destroy $channel_blockage

# Stitch scan chains by location
source [file dirname [info script]]/chains.tcl

# Buffer the ports
# Sign-off wants a buffer between every port and the logic. Fourteen AXI and handshake ports met
# gates directly (run r08).
buffer_ports

# Build the scan enable tree
source [file dirname [info script]]/scan_tree.tcl

# Insert the spare cell groups
# They come after the chains, which they stay out of, and before legalization.
source [file dirname [info script]]/spares.tcl

# Repair slew, load and setup at the real clock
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
