# Spare cell check

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]
set faults {}

# Collect the groups and the registers
set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_g([0-9]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {![$master isBlock] && [$master isSequential]} {
    lappend registers $inst
  }
}
if {![dict size $groups]} {
  error "spare_check: no spare cells in $::env(CHECK_INPUT)"
}

# Return the center of an instance in microns
proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the clock port that drives a net through the tree and the clock gates, or nothing
set clock_ports [dict create]
foreach port $pins_clock {
  dict set clock_ports [[[$block findBTerm $port] getNet] getName] $port
}
set port_clocks [dict create]
proc port_clock {net} {
  global clock_ports port_clocks
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $port_clocks $name]} {
    return [dict get $port_clocks $name]
  }
  set found ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_ports [$net getName]]} {
      set found [dict get $clock_ports [$net getName]]
      break
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm A]
        }
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set port_clocks $name $found
  return $found
}

# Tell whether the clock tree has been built
# The tree builder marks the clock nets, so a placed database has none marked yet.
set tree_built 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set tree_built 1
    break
  }
}

# Check each group's content, ties, open outputs and protection
set planned [dict create]
foreach {kind count} [concat $spare_ties $spare_group] {
  dict incr planned ${kind}_ASAP7_75t_R $count
}
set keepouts [spare_keepouts $block]
set places {}
set flops [dict create]
set group_clocks [dict create]
set kinds [dict create]
set area 0.0
dict for {group insts} $groups {
  set content [dict create]
  set clocks {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr content [$master getName]
    dict incr kinds [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] may be changed by repair"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* [$master getName]]} {
          if {$net eq "NULL" || ![string match spare_g${group}_tie_* [$net getName]]} {
            lappend faults "[$inst getName] drives no tie net of its group"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "[$inst getName]/$pin is not open"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin is not tied"
      } elseif {$pin eq "CLK"} {
        set clock [port_clock $net]
        if {$clock eq ""} {
          lappend faults "[$inst getName]/CLK is on [$net getName], which no clock port drives"
        } elseif {$tree_built && [$net getSigType] ne "CLOCK"} {
          lappend faults "[$inst getName]/CLK is on [$net getName], not a clock net"
        } else {
          dict lappend flops $clock [list $x $y]
          lappend clocks $clock
        }
      } elseif {![string match spare_g${group}_tie_* [$net getName]]} {
        lappend faults "[$inst getName]/$pin is on [$net getName], not a tie net of its group"
      }
    }
  }
  dict for {kind count} $planned {
    set found [expr {[dict exists $content $kind] ? [dict get $content $kind] : 0}]
    if {$found != $count} {
      lappend faults "group $group holds $found $kind, planned $count"
    }
  }
  dict incr group_clocks [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "none"}]
  set place [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  if {[spare_kept_out $keepouts {*}$place]} {
    lappend faults [format "group %s stands in a macro or channel keep-out at %.1f %.1f" $group {*}$place]
  }
  lappend places $place
}

# Check that every register has a group within the reach
# Registers that the placer put in the L4/L5 channel are served from outside it, within the
# channel reach.
set channel_reach [expr {[info exists ::env(SPARE_CHANNEL_REACH)] ? $::env(SPARE_CHANNEL_REACH) : $spare_channel_reach}]
set worst [dict create core 0.0 channel 0.0]
set worst_name [dict create core "" channel ""]
set far [dict create core 0 channel 0]
set counted [dict create core 0 channel 0]
foreach inst $registers {
  lassign [center $inst] x y
  set where [expr {[spare_kept_out $keepouts $x $y] ? "channel" : "core"}]
  set limit [expr {$where eq "core" ? $reach : $channel_reach}]
  set nearest 1e9
  foreach place $places {
    lassign $place px py
    set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
  }
  dict incr counted $where
  if {$nearest > [dict get $worst $where]} {
    dict set worst $where $nearest
    dict set worst_name $where [$inst getName]
  }
  if {$nearest > $limit} {
    dict incr far $where
  }
}
foreach where {core channel} limit [list $reach $channel_reach] {
  if {[dict get $far $where]} {
    lappend faults [format "%d registers in the %s have no group within %.1f um (worst %.1f um at %s)" \
      [dict get $far $where] $where $limit [dict get $worst $where] [dict get $worst_name $where]]
  }
}

# Check that every register has a spare flop of its own clock within the reach
set flop_worst [dict create]
set flop_worst_name [dict create]
set flop_far [dict create]
set flop_counted [dict create]
set unclocked {}
foreach clock $pins_clock {
  foreach where {core channel} {
    dict set flop_worst $clock,$where 0.0
    dict set flop_worst_name $clock,$where ""
    dict set flop_far $clock,$where 0
    dict set flop_counted $clock,$where 0
  }
}
foreach inst $registers {
  set clock_pin [$inst findITerm CLK]
  set clock [expr {$clock_pin eq "NULL" ? "" : [port_clock [$clock_pin getNet]]}]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [center $inst] x y
  set where [expr {[spare_kept_out $keepouts $x $y] ? "channel" : "core"}]
  set limit [expr {$where eq "core" ? $reach : $channel_reach}]
  set nearest 1e9
  if {[dict exists $flops $clock]} {
    foreach flop [dict get $flops $clock] {
      lassign $flop fx fy
      set nearest [expr {min($nearest, abs($x - $fx) + abs($y - $fy))}]
    }
  }
  dict incr flop_counted $clock,$where
  if {$nearest > [dict get $flop_worst $clock,$where]} {
    dict set flop_worst $clock,$where $nearest
    dict set flop_worst_name $clock,$where [$inst getName]
  }
  if {$nearest > $limit} {
    dict incr flop_far $clock,$where
  }
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] registers take no clock port (first [lindex $unclocked 0])"
}
foreach clock $pins_clock {
  foreach where {core channel} limit [list $reach $channel_reach] {
    if {![dict get $flop_far $clock,$where]} {
      continue
    }
    if {![dict exists $flops $clock]} {
      lappend faults [format "%d registers on %s in the %s and no spare flop on %s" \
        [dict get $flop_far $clock,$where] $clock $where $clock]
    } else {
      lappend faults [format "%d registers on %s in the %s have no spare flop on %s within %.1f um (worst %.1f um at %s)" \
        [dict get $flop_far $clock,$where] $clock $where $clock $limit [dict get $flop_worst $clock,$where] \
        [dict get $flop_worst_name $clock,$where]]
    }
  }
}

# Report
set cells [tcl::mathop::+ {*}[dict values $kinds]]
puts [format "spare_check: %d groups, %d cells, %.1f um2" [dict size $groups] $cells $area]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "spare_check:   %-24s %5d" $kind [dict get $kinds $kind]]
}
foreach where {core channel} limit [list $reach $channel_reach] {
  puts [format "spare_check: %d registers in the %s, farthest %.1f um from a group (%s), reach %.1f um" \
    [dict get $counted $where] $where [dict get $worst $where] [dict get $worst_name $where] $limit]
}
puts "spare_check: groups by flop clock: [join [lmap {clock count} $group_clocks {format "%s %d" $clock $count}] ", "]"
foreach clock $pins_clock {
  foreach where {core channel} limit [list $reach $channel_reach] {
    if {![dict get $flop_counted $clock,$where]} {
      continue
    }
    if {![dict exists $flops $clock]} {
      puts [format "spare_check: %d registers on %s in the %s, no spare flop on %s" \
        [dict get $flop_counted $clock,$where] $clock $where $clock]
      continue
    }
    puts [format "spare_check: %d registers on %s in the %s, farthest %.1f um from a spare flop on %s (%s), reach %.1f um" \
      [dict get $flop_counted $clock,$where] $clock $where [dict get $flop_worst $clock,$where] $clock \
      [dict get $flop_worst_name $clock,$where] $limit]
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "spare_check: FAIL $fault"
  }
  if {[llength $faults] > 20} {
    puts "spare_check: and [expr {[llength $faults] - 20}] more"
  }
  error "spare_check: [llength $faults] faults"
}
puts "spare_check: pass"
