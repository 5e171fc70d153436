# Floorplan and scan check

source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Report one check
proc verdict {name faults} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "floorplan_check: $name FAIL"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
  } else {
    puts "floorplan_check: $name pass"
  }
}

# Return a box in microns
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# Return 1 if two boxes share area
proc overlap {a b} {
  lassign $a a_lx a_ly a_ux a_uy
  lassign $b b_lx b_ly b_ux b_uy
  expr {$a_lx < $b_ux - 1e-6 && $b_lx < $a_ux - 1e-6 && $a_ly < $b_uy - 1e-6 && $b_ly < $a_uy - 1e-6}
}

set core [microns [$block getCoreArea]]
set die [microns [$block getDieArea]]
lassign $core core_lx core_ly core_ux core_uy
lassign $die die_lx die_ly die_ux die_uy
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
puts "floorplan_check: [llength $macros] macros and [llength $cells] cells in $::env(CHECK_INPUT)"

# Outline and utilization
set faults {}
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > $aspect_max} {
  lappend faults [format "core aspect %.2f above %.2f" $aspect $aspect_max]
}
if {$height < $core_height_min} {
  lappend faults [format "core height %.2f um below %.2f" $height $core_height_min]
}
set figures [open $::env(BUILD)/floorplan/figures.txt]
set start [dict get [read $figures] start_utilization]
close $figures
if {abs($start - $utilization_target) > $utilization_tolerance} {
  lappend faults [format "starting utilization %.3f, target %.3f" $start $utilization_target]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed [expr {$used / ($width * $height)}]
if {$placed > $utilization_max} {
  lappend faults [format "placed utilization %.3f above %.3f" $placed $utilization_max]
}
puts [format "floorplan_check: core %.2f x %.2f um, utilization %.3f at start and %.3f placed" $width $height $start $placed]
verdict utilization $faults

# Threshold flavours of the placed cells
set faults {}
set counted 0
set slvt 0
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {_(R|L|SL)$} $master -> flavour]} {
    incr counted
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set slvt_share [expr {$counted ? double($slvt) / $counted : 1.0}]
if {$slvt_share > $slvt_share_max} {
  lappend faults [format "SLVT share %.3f above %.3f" $slvt_share $slvt_share_max]
}
puts [format "floorplan_check: %d of %d cells are SLVT (%.1f%%)" $slvt $counted [expr {100 * $slvt_share}]]
verdict threshold $faults

# Macro orientation and grid: the pins on the left LEF edge face east (MY) or west (R0)
set faults {}
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [microns [$inst getBBox]] lx ly ux uy
  if {[$inst getOrient] ni $macro_orientations} {
    lappend faults "$name in [$inst getOrient]"
  }
  foreach {value step label} [list [expr {$lx - $core_lx}] $macro_x_grid x [expr {$ly - $core_ly}] $macro_y_grid y \
                                $lx $grid "manufacturing x" $ly $grid "manufacturing y"] {
    set steps [expr {$value / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
      lappend faults [format "%s %s %.3f off the %.3f um grid" $name $label $value $step]
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
}
verdict "macro orientation" $faults

# Keep-outs: no cell in a macro halo, and a free channel in front of every pin edge
set faults {}
set halos [lmap inst $macros {
  lassign [microns [$inst getBBox]] lx ly ux uy
  list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]
}]
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend faults "[$inst getName] is not placed"
    continue
  }
  set box [microns [$inst getBBox]]
  foreach halo $halos macro $macros {
    if {[overlap $box $halo]} {
      lappend faults "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
set rows [lmap row [$block getRows] {microns [$row getBBox]}]
foreach inst $macros {
  lassign [microns [$inst getBBox]] lx ly ux uy
  if {[$inst getOrient] eq "MY"} {
    set channel [list $ux $ly [expr {$ux + $pin_channel_min}] $uy]
  } else {
    set channel [list [expr {$lx - $pin_channel_min}] $ly $lx $uy]
  }
  lassign $channel channel_lx channel_ly channel_ux channel_uy
  if {$channel_lx < $core_lx - 1e-6 || $channel_ux > $core_ux + 1e-6} {
    lappend faults "[$inst getName] faces the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $channel [microns [$other getBBox]]]} {
      lappend faults "[$inst getName] pin channel blocked by [$other getName]"
    }
  }
  set reached 0
  foreach row $rows {
    if {[overlap $channel $row]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend faults "[$inst getName] pins face no rows"
  }
}
verdict keep-outs $faults

# Pin sides
set faults {}
set edges [list left $pins_west right $pins_east bottom $pins_south top $pins_clock]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$wanted eq "" || ![llength $pins]} {
    lappend faults "$name has no edge or no pin"
    continue
  }
  lassign [microns [[lindex $pins 0] getBBox]] lx ly ux uy
  set side [dict create left [expr {$lx <= $die_lx + 1e-6}] right [expr {$ux >= $die_ux - 1e-6}] \
                        bottom [expr {$ly <= $die_ly + 1e-6}] top [expr {$uy >= $die_uy - 1e-6}]]
  if {![dict get $side $wanted]} {
    lappend faults "$name is not on the $wanted edge"
  }
  if {$wanted eq "top" && $lx < $die_ux - $clock_pin_span - $core_margin} {
    lappend faults [format "%s at x %.2f, not within %.1f um of the north-east corner" $name $lx $clock_pin_span]
  }
}
verdict "pin sides" $faults

# Scan pins: each chain's scan_in and scan_out at one height
set faults {}
foreach chain $scan_chains {
  set heights {}
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend faults "$name has no pin"
      continue
    }
    lassign [microns [[lindex [$bterm getBPins] 0] getBBox]] lx ly ux uy
    lappend heights [expr {($ly + $uy) / 2.0}]
  }
  if {[llength $heights] == 2 && abs([lindex $heights 0] - [lindex $heights 1]) > 0.001} {
    lappend faults [format "chain %d: scan_in at y %.3f, scan_out at y %.3f" $chain {*}$heights]
  }
}
verdict "scan pin heights" $faults

# Return the clock port that reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Return the next scan input or scan_out port after a net, through buffers and inverters
proc next_in_chain {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Scan chains: one from each scan_in to its scan_out, on one clock, covering every flop once
# The spare flops stay out of the chains.
set faults {}
set flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
set seen [dict create]
set lengths [dict create]
foreach chain $scan_chains {
  set wanted_clock [expr {$chain == [lindex $scan_chains end] ? "axi_clk" : "clk"}]
  set bterm [$block findBTerm scan_in\[$chain\]]
  set links [next_in_chain [$bterm getNet]]
  set count 0
  set ended ""
  while {[llength $links] == 1 && [lindex $links 0 0] eq "flop"} {
    set flop [lindex $links 0 1]
    if {[dict exists $seen [$flop getName]]} {
      lappend faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set seen [$flop getName] $chain
    set clock [clock_source [$flop findITerm CLK]]
    if {$clock ne $wanted_clock} {
      lappend faults "chain $chain holds [$flop getName] on clock '$clock'"
    }
    incr count
    set links [next_in_chain [[$flop findITerm QN] getNet]]
  }
  if {[llength $links] == 1 && [lindex $links 0 0] eq "port"} {
    set ended [lindex $links 0 1]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$ended' after $count flops"
  }
  dict set lengths $chain $count
}
if {[dict size $seen] != [llength $flops]} {
  lappend faults "[dict size $seen] of [llength $flops] scan flops are in chains"
}
set core_lengths [lmap chain [lrange $scan_chains 0 end-1] {dict get $lengths $chain}]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > $chain_spread_max} {
  lappend faults "clk chains differ by $spread flops"
}
puts "floorplan_check: chain lengths [dict values $lengths]"
verdict "scan chains" $faults

# Routing layers: signals and pins up to the top signal layer, supplies up to the top supply layer
set faults {}
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
if {$top_signal > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  lappend faults "signal layers $signal_layers reach above $top_signal_layer"
}
set top_signal [[$tech findLayer $top_signal_layer] getRoutingLevel]
set top_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend faults "[$net getName] has a special wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
verdict "routing layers" $faults

if {$failures} {
  puts "floorplan_check: $failures checks failed"
  exit 1
}
puts "floorplan_check: all checks pass"
