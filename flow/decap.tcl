# Decoupling fill

# Decap masters, largest first
# A gap takes the threshold flavour of the cells beside it, so every flavour is offered.
set decap_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_*}

# Reach of each rule
# A row's rails meet an M5 strap of their net within half the mesh pitch, and a row shares a
# rail only with the rows above and below it. A decap farther along the rail, or two rows away,
# reaches the cell only through the strap, as the grid does, so it is placed within half a pitch
# beside each clock cell and one row above and below. A register bin is one mesh cell, and a
# dense one holds at least twice the mean count of the bins with registers. The SRAM supply pins
# are M4 bars that end at the east and west edges, and the band beside each edge holds the
# halo and the next pitch, where the first straps of both nets stand.
set decap_reach [expr {$mesh_pitch / 2}]
set decap_rows 1
set decap_bin $mesh_pitch
set decap_bin_factor 2.0
set decap_band [expr {$macro_halo + $mesh_pitch}]

# Rows and core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Add a box to the windows of one rule, row by row
proc decap_window {rule x0 y0 x1 y1} {
  global decap_windows core row_height
  set row [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
  while {[$core yMin] + $row * $row_height < $y1} {
    if {[$core yMin] + ($row + 1) * $row_height > $y0} {
      lappend decap_windows($rule,$row) [list $x0 $x1]
    }
    incr row
  }
}

# Return true when a span of a row overlaps a window of the rule
proc decap_inside {rule row x0 x1} {
  global decap_starts decap_ends
  if {![info exists decap_starts($rule,$row)]} {
    return 0
  }
  set index [lsearch -sorted -integer -bisect $decap_starts($rule,$row) [expr {$x1 - 1}]]
  expr {$index >= 0 && [lindex $decap_ends($rule,$row) $index] > $x0}
}

# Stop if the rows already hold fill, which the counts below would take for their own
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    error "decap: the rows already hold fill ([$inst getName]); remove it first"
  }
}

# Measure the free sites
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {($row_area - $cell_area) / $dbu / $dbu}]

# Find the leaf clock buffers and the clock gates
array unset decap_windows
set reach [expr {round($decap_reach * $dbu)}]
set reach_y [expr {$decap_rows * $row_height}]
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set leaf [[$driver getMaster] isSequential]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      set leaf 1
    }
  }
  if {$leaf} {
    set box [$driver getBBox]
    decap_window clock [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach_y}]
    incr clock_cells
  }
}

# Count the clocked registers in each mesh cell
# A register counts when a clock net reaches it. Clock gates drive a clock net and do not count;
# the spare flops take the clock and count.
set bin [expr {round($decap_bin * $dbu)}]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_in 0
  set clock_out 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      if {[$iterm isInputSignal]} {
        set clock_in 1
      } else {
        set clock_out 1
      }
    }
  }
  if {!$clock_in || $clock_out} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr registers "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]"
}
set register_mean [expr {double([tcl::mathop::+ {*}[dict values $registers]]) / [dict size $registers]}]
set register_floor [expr {int(ceil($decap_bin_factor * $register_mean))}]
set dense_bins 0
dict for {key count} $registers {
  if {$count >= $register_floor} {
    lassign $key column line
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $line * $bin}]
    decap_window register $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]
    incr dense_bins
  }
}

# Mark the bands beside the macro edges that hold the supply pins
set band [expr {round($decap_band * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    decap_window macro [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
    decap_window macro [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
    incr macros
  }
}

# Merge the windows of each row
array unset decap_starts
array unset decap_ends
foreach key [array names decap_windows] {
  set merged_starts {}
  set merged_ends {}
  foreach span [lsort -integer -index 0 $decap_windows($key)] {
    lassign $span x0 x1
    if {[llength $merged_ends] && $x0 <= [lindex $merged_ends end]} {
      lset merged_ends end [expr {max([lindex $merged_ends end], $x1)}]
    } else {
      lappend merged_starts $x0
      lappend merged_ends $x1
    }
  }
  set decap_starts($key) $merged_starts
  set decap_ends($key) $merged_ends
}

# Fill every gap with decaps, padded with fill cells where the gap is no sum of decap widths
filler_placement -prefix DECAP_ [concat $decap_masters FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*]

# Keep the decaps inside a window and take out the rest
set kept [dict create clock 0 register 0 macro 0]
set decap_area 0.0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set rule ""
  if {[string match DECAP* [$master getName]]} {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    foreach candidate {clock register macro} {
      if {[decap_inside $candidate $row [$box xMin] [$box xMax]]} {
        set rule $candidate
        break
      }
    }
  }
  if {$rule eq ""} {
    odb::dbInst_destroy $inst
  } else {
    dict incr kept $rule
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
global_connect
check_placement

# Report what was placed
set decap_cells [tcl::mathop::+ {*}[dict values $kept]]
if {!$decap_cells} {
  error "decap: no decap cell placed"
}
set line [format "decap: %d cells, %.1f um2, %.1f%% of %.1f um2 free; by %d clock cells %d, in %d register bins of %d or more %d, beside %d macros %d" \
  $decap_cells $decap_area [expr {100 * $decap_area / $free_area}] $free_area \
  $clock_cells [dict get $kept clock] $dense_bins $register_floor [dict get $kept register] \
  $macros [dict get $kept macro]]
puts $line
set file [open $stage_dir/decap.txt w]
puts $file $line
close $file
