# Floorplan

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the die and rows
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -die_area "0 0 $die_ux $die_uy" -core_area "$core_lx $core_ly $core_ux $core_uy" -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# Find each macro by its master and its role in the memory map
set macro_by_role [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set roles [dict keys [dict filter $macro_roles script {role pattern} {string match $pattern [$inst getName]}]]
  if {[llength $roles] != 1} {
    error "floorplan: macro [$inst getName] matches roles {$roles}"
  }
  dict set macro_by_role [lindex $roles 0] $inst
}
foreach role [dict keys $macro_roles] {
  if {![dict exists $macro_by_role $role]} {
    error "floorplan: no macro found for role $role"
  }
}

# Stand the edge store in the south-east corner, pins west, with the gcell of its pin edge
# mostly outside it (see the rows below). In the middle of the core it formed a wall with the
# macro above it that east-west wires could cross only on M6.
set inst [dict get $macro_by_role $edge_store]
set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set x [expr {$core_lx + floor(($core_ux - $width - $core_lx) / $macro_x_grid + 1e-6) * $macro_x_grid}]
while {$gcell_size - fmod($x, $gcell_size) > $gcell_size / 2} {
  set x [expr {$x - $macro_x_grid}]
}
place_macro -macro_name [$inst getName] -location "$x $core_ly" -orientation R0 -exact
set macro_box [dict create $edge_store [list $x $core_ly [expr {$x + $width}] [expr {$core_ly + $height}]]]
puts [format "floorplan: %-3s %-18s %-3s at %8.3f %8.3f" $edge_store [[$inst getMaster] getName] R0 $x $core_ly]

# Return the places of a row of macros from its west end, as role, orientation and offset
# A macro whose pins face east (MY) gets a pin channel after it, and one whose pins face west
# (R0) gets one before it. A channel that two macros' pins face is wider. Macros that
# stand back to back keep macro_back_gap apart: rounded up to the grid, their obstructions
# otherwise stood 14 nm apart, which broke the spacing rule on M1 to M4 (run r08).
proc row_places {row} {
  global macro_by_role dbu pin_channel shared_pin_channel macro_x_grid macro_back_gap
  set places {}
  set x 0.0
  set channel_open 0
  foreach {role orientation} $row {
    if {$orientation eq "R0" && !$channel_open} {
      set x [expr {$x + $pin_channel}]
    } elseif {$orientation eq "R0"} {
      set x [expr {$x + $shared_pin_channel - $pin_channel}]
    } elseif {[llength $places] && !$channel_open} {
      set x [expr {$x + $macro_back_gap}]
    }
    set x [expr {ceil($x / $macro_x_grid - 1e-6) * $macro_x_grid}]
    lappend places $role $orientation $x
    set x [expr {$x + double([[[dict get $macro_by_role $role] getMaster] getWidth]) / $dbu}]
    set channel_open 0
    if {$orientation eq "MY"} {
      set x [expr {$x + $pin_channel}]
      set channel_open 1
    }
  }
  return [list $places $x]
}

# Place the rows of macros
# The north row starts at the west edge. The south row ends at the edge store, whose pins face
# the channel of its last macro.
lassign [row_places $north_row] north_places north_width
lassign [row_places $south_row] south_places south_width
set store_lx [lindex [dict get $macro_box $edge_store] 0]
set row_start(north) $core_lx
set row_start(south) [expr {$core_lx + floor(($store_lx - $south_width - $core_lx) / $macro_x_grid + 1e-6) * $macro_x_grid}]
# The south row is placed from its east end, so that any move keeps it clear of the edge store.
set south_reversed {}
foreach {role orientation offset} $south_places {
  set south_reversed [linsert $south_reversed 0 $role $orientation $offset]
}
foreach {row_name places step} [list north $north_places 1 south $south_reversed -1] {
  set shift 0.0
  foreach {role orientation offset} $places {
    set inst [dict get $macro_by_role $role]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$row_name eq "north"} {
      set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $macro_y_grid) * $macro_y_grid}]
    } else {
      set y $core_ly
    }

    # Move the macro along its row until the gcell of its pin edge lies mostly outside it
    # A pin gcell that the macro nearly fills has almost no routing capacity. With 0.09 um of
    # the gcell outside L5's pin edge, the last overflowing edges sat in that column (run r11).
    while {1} {
      set x [expr {$row_start($row_name) + $offset + $shift}]
      set edge [expr {$orientation eq "R0" ? $x : $x + $width}]
      set into [expr {fmod($edge, $gcell_size)}]
      if {$orientation eq "R0" && $into > 1e-6} {
        set into [expr {$gcell_size - $into}]
      }
      if {$into <= $gcell_size / 2} {
        break
      }
      set shift [expr {$shift + $step * $macro_x_grid}]
    }

    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
    dict set macro_box $role [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "floorplan: %-3s %-18s %-3s at %8.3f %8.3f" $role [[$inst getMaster] getName] $orientation $x $y]
  }
}
set north_roles [dict keys $north_row]
set south_roles [dict keys $south_row]

# Check that the edge store leaves a pin channel to the south row and a clear band above it
lassign [dict get $macro_box $edge_store] store_lx store_ly store_ux store_uy
set south_ux [lindex [dict get $macro_box [lindex $south_roles end]] 2]
if {$store_lx - $south_ux < $pin_channel - 1e-6} {
  error [format "floorplan: %s stands %.2f um from the south row, less than %.2f" $edge_store [expr {$store_lx - $south_ux}] $pin_channel]
}
set north_ly [lindex [dict get $macro_box [lindex $north_roles end]] 1]
if {$store_uy > $north_ly - $pin_channel + 1e-6} {
  error [format "floorplan: %s reaches %.2f um, into the north row's channel" $edge_store $store_uy]
}

# Fix the macros
foreach inst [dict values $macro_by_role] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every signal pin where release 1.4's abstract has it
# The chip's floorplan is built around that abstract, so each pin keeps its layer, place and
# order whatever the netlist would ask of it. The first placement of these pins put inputs
# west above the south row, outputs east, AXI south-west and the clocks at the north-east
# corner; scripts/pin_list.py wrote the list from the released abstract.
set placed_pins 0
set pin_file [open $pin_plan]
foreach line [split [read $pin_file] \n] {
  lassign $line kind name direction use layer lx ly ux uy
  if {$kind ne "pin" || $use in {POWER GROUND}} {
    continue
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]] \
    -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]]
  incr placed_pins
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place in $pin_plan"
  }
}
puts "floorplan: $placed_pins pins placed from $pin_plan"

# Record the starting utilization of cells and macros, taps left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]
set figures [open $stage_dir/figures.txt w]
puts $figures "start_utilization $start_utilization"
close $figures
puts [format "floorplan: cells and macros fill %.1f%% of the core" [expr {100 * $start_utilization}]]

source [file dirname [info script]]/save.tcl
