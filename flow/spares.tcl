# Spare cell groups

source [file dirname [info script]]/spare_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set keepouts [spare_keepouts $block]

# Resolve the clock nets to the ports' nets, ahead of the tree
set clock_nets [dict create]
set clock_ports [dict create]
foreach port $pins_clock {
  set net [[$block findBTerm $port] getNet]
  dict set clock_nets $port $net
  dict set clock_ports [$net getName] $port
}

# Return the clock port of a register clock net, through the clock gates
# A net that leads to no port is taken as clk. Each net is traced once, since a gated net feeds
# many registers.
set port_clocks [dict create]
proc spare_port_clock {name} {
  global block clock_ports port_clocks
  if {[dict exists $port_clocks $name]} {
    return [dict get $port_clocks $name]
  }
  set found clk
  set net [$block findNet $name]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_ports [$net getName]]} {
      set found [dict get $clock_ports [$net getName]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set port_clocks $name $found
  return $found
}

# Find the registers and their clock ports
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "clk" : [spare_port_clock [$clock_net getName]]}]
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clock]
}
set register_counts [dict create]
foreach register $registers {
  dict incr register_counts [lindex $register 2]
}
puts "spares: [llength $registers] registers ([join [lmap {clock count} $register_counts {format "%s %d" $clock $count}] ", "])"

# Bin the registers on the pattern
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set tiles [dict create]
foreach register $registers {
  lassign $register x y
  set key [expr {int(($x - $core_lx) / $spare_pitch)}],[expr {int(($y - $core_ly) / $spare_pitch)}]
  dict lappend tiles $key $register
}

# Return the place of a group for some registers: their centroid, or the nearest point outside
# the keep-outs
proc spare_place {members} {
  global keepouts
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  spare_allowed_point $keepouts [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Return the clock that most registers near a place take
proc spare_clock {x y} {
  global registers spare_pitch
  set votes [dict create]
  foreach register $registers {
    lassign $register rx ry clock
    if {abs($rx - $x) + abs($ry - $y) <= $spare_pitch} {
      dict incr votes $clock
    }
  }
  set best clk
  set best_votes 0
  dict for {clock count} $votes {
    if {$count > $best_votes} {
      set best $clock
      set best_votes $count
    }
  }
  return $best
}

# Place one group a tile, and more where the tile holds more registers
# A tile with n registers gets round(n / spare_registers) groups, at least one, each at the
# centroid of an equal share of its registers taken from west to east. Its flops take the clock
# of most registers around it.
set places {}
foreach key [lsort [dict keys $tiles]] {
  set members [lsort -real -index 0 [dict get $tiles $key]]
  set count [expr {max(1, min($spare_tile_max, round(double([llength $members]) / $spare_registers)))}]
  set share [expr {int(ceil(double([llength $members]) / $count))}]
  for {set i 0} {$i < [llength $members]} {incr i $share} {
    set place [spare_place [lrange $members $i [expr {$i + $share - 1}]]]
    if {$place ne ""} {
      lappend places [list {*}$place [spare_clock {*}$place]]
    }
  }
}
set pattern_groups [llength $places]

# Add groups until every register has one of its own clock within the reach
proc spare_distance {x y clock} {
  global places
  set nearest 1e9
  foreach place $places {
    lassign $place px py place_clock
    if {$place_clock eq $clock} {
      set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
    }
  }
  return $nearest
}
foreach register $registers {
  lassign $register x y clock
  set point [spare_allowed_point $keepouts $x $y]
  if {$point ne "" && [spare_distance {*}$point $clock] > $spare_insert_reach} {
    lappend places [list {*}$point $clock]
  }
}
set group_counts [dict create]
foreach place $places {
  dict incr group_counts [lindex $place 2]
}
puts "spares: [llength $places] groups, $pattern_groups on the pattern\
  ([join [lmap {clock count} $group_counts {format "%s %d" $clock $count}] ", "])"

# Create the groups
# Every input is tied low by the group's tie cells, the flops' clock inputs excepted, and every
# output is left open. The combinational cells and tie nets are kept from repair; the flops stay
# free, since the tree builder stops at a flop it may not touch.
set site_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set created 0
set group 0
set file [open $stage_dir/spares.txt w]
puts $file "# name master group x y"
foreach place $places {
  lassign $place x y clock
  set clock_net [dict get $clock_nets $clock]
  set tie_nets {}
  set tie_index 0
  set cells {}
  foreach {kind count} $spare_ties {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $kind [format "spare_g%03d_%s_%d" $group [string tolower [lindex [split $kind x] 0]] $i]
    }
  }
  foreach {kind count} $spare_group {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $kind [format "spare_g%03d_%s_%d" $group [string tolower [lindex [split $kind x] 0]] $i]
    }
  }
  set offset 0
  set row -1
  set input_count 0
  foreach {kind name} $cells {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no master ${kind}_ASAP7_75t_R"
    }
    set inst [odb::dbInst_create $block $master $name]
    set px [expr {int(($x - 2.0 + $offset) * $dbu)}]
    set py [expr {int($y * $dbu) + $row * $site_height}]
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + double([$master getWidth]) / $dbu}]
    if {$offset > 4.0 && $row < 1} {
      set offset 0
      incr row
    }
    incr created
    puts $file [format "%s %s %d %.3f %.3f" $name [$master getName] $group $x $y]
    if {$kind eq "TIELOx1"} {
      set net [odb::dbNet_create $block [format "spare_g%03d_tie_%d" $group $tie_index]]
      [$inst findITerm L] connect $net
      lappend tie_nets $net
      incr tie_index
      $inst setDoNotTouch 1
      continue
    }
    if {$kind eq "TIEHIx1"} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$input_count % [llength $tie_nets]}]]
      incr input_count
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr group
}
close $file
global_connect
puts "spares: $created cells in $group groups"
