# Power grid

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $mesh_pitch -spacing [expr {$mesh_pitch / 2 - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $mesh_pitch -spacing [expr {$mesh_pitch / 2 - $m6_width}] -offset $m6_offset

# Lay the M8 straps in the gaps between M6 straps, so that the stacks from M6 to M9 never
# cross M8 metal of the other net.
set m8_offset [expr {$m6_offset + $m6_width + ($mesh_pitch / 2 - $m6_width - $top_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -spacing [expr {$mesh_pitch / 2 - $top_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -spacing [expr {$top_pitch / 2 - $top_width}] -offset $m9_offset

# Vias between the layers. The cut pitch above M6 keeps V6 to V8 at the spacing that the
# DRC deck asks for, which is wider than that of the default via arrays. The stacks from M6
# to M9 are kept to stack_columns columns, because their M7 landing took the width of the M9
# strap and broke the deck's 0.64 um limit on the horizontal width of M7 (run r08).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Join the macro supply pins on M4 to the M5 straps
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "pdn: VDD and VSS connected"

# Find the M9 straps of each supply
set dbu [$block getDbUnitsPerMicron]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_supply_layer} {
        dict lappend straps $net [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
}

# Feed each supply at the bumps above it. The bumps stand in rows bump_pitch apart and
# alternate between VDD and VSS every half pitch along a row and from row to row, so that each
# supply has its own lattice, bump_pitch along a row, and the outer bumps sit within a pad of
# the die's edges. A source point lies on every M9 strap of the bump's supply under its pad,
# along the whole pad, because M9 is thin and a single point per strap read a 4% drop (run r09).
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set column_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(floor(([$die dx] / double($dbu) - $bump_pad) / $column_pitch)) + 1}]
set rows [expr {int(floor(([$die dy] / double($dbu) - $bump_pad) / $bump_pitch)) + 1}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$centre_x + ($column - ($columns - 1) / 2.0) * $column_pitch}]
    set y [expr {$centre_y + ($row - ($rows - 1) / 2.0) * $bump_pitch}]
    set points 0
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap strap_lx strap_ux
      if {$strap_lx >= $x - $bump_pad / 2 && $strap_ux <= $x + $bump_pad / 2} {
        for {set point_y [expr {$y - $bump_pad / 2 + $top_width / 2}]} {$point_y < $y + $bump_pad / 2} {set point_y [expr {$point_y + $top_width}]} {
          dict lappend sources $net [format {["%s", %.3f, %.3f]} $top_supply_layer [expr {($strap_lx + $strap_ux) / 2}] $point_y]
          incr points
        }
      }
    }
    if {!$points} {
      error [format "pdn: the %s bump at %.1f %.1f reaches no M9 strap" $net $x $y]
    }
    dict incr bumps $net
  }
}
set file [open $stage_dir/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file
foreach net {VDD VSS} {
  puts "pdn: $net [dict get $bumps $net] bumps, [llength [dict get $sources $net]] source points"
}

source [file dirname [info script]]/save.tcl
