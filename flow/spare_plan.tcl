# Spare cell plan

# Pattern, reach and content
# The groups stand on a 40 um pattern, one a tile and one more for each further 500 registers
# in it, and then wherever a register is still more than 34 um from a group whose flops take its
# own clock port, so that after legalization and the tree every register has a spare flop of its
# clock within 40 um. The capture registers that the placer puts deep in the L4/L5 channel are
# served from its mouth, within 70 um.
set spare_pitch 40.0
set spare_reach 40.0
set spare_insert_reach 34.0
set spare_registers 500
set spare_tile_max 3
set spare_edge_gap 3.0
set spare_channel_reach 70.0
set spare_ties {TIELOx1 2 TIEHIx1 1}
set spare_group {INVx1 3 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 AO22x1 1 XOR2x1 1 SDFHx1 2}

# Return the places where no group may stand, as boxes in microns
# Macros with their halo, and the channel that L4 and L5 share, whose pin edges were the
# crowded ones of run r18.
proc spare_keepouts {block} {
  global macro_halo macro_roles mouth_macros
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    lappend keepouts [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
    foreach role $mouth_macros {
      if {[string match [dict get $macro_roles $role] [$inst getName]]} {
        set channel($role) [list $lx $ly $ux $uy]
      }
    }
  }
  lassign $channel([lindex $mouth_macros 0]) west_lx west_ly west_ux west_uy
  lassign $channel([lindex $mouth_macros 1]) east_lx east_ly east_ux east_uy
  lappend keepouts [list $west_ux [expr {min($west_ly, $east_ly)}] $east_lx [expr {max($west_uy, $east_uy)}]]
  return $keepouts
}

# Return 1 if a point lies in one of the boxes
proc spare_kept_out {keepouts x y} {
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# Return the point nearest a register where a group may stand
# A register in a keep-out is served from just outside its edge, spare_edge_gap away.
proc spare_allowed_point {keepouts x y} {
  global spare_edge_gap
  if {![spare_kept_out $keepouts $x $y]} {
    return [list $x $y]
  }
  set best ""
  set best_distance 1e9
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} {
      continue
    }
    foreach point [list [list [expr {$lx - $spare_edge_gap}] $y] [list [expr {$ux + $spare_edge_gap}] $y] \
                     [list $x [expr {$ly - $spare_edge_gap}]] [list $x [expr {$uy + $spare_edge_gap}]]] {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance && ![spare_kept_out $keepouts $px $py]} {
        set best $point
        set best_distance $distance
      }
    }
  }
  return $best
}
