# Clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_classes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, close to M2, but the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Park the SRAM clock pins
# The tree builder would put the macros on a macro tree of their own, clocked well before the
# registers that capture their outputs. They join the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins parked"

# Swap the clock gates for a stronger SLVT size
# Synthesis bars every ICG master, so the tree builder cannot size the gates itself. With ICGx1 RVT
# gates and buffers from x4 up, the deepest register was 399 ps from the port. This swap and
# buffers from x8 up took about 60 ps off.
set strong_gate [$db findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to [$strong_gate getName]"
detailed_placement

# Build the trees
# BUFx8 is left out: on the routed wires its stages were slower than estimated, and the last
# register came 380 ps after the port (run r08).
# The root cell also heads each branch behind a clock gate. As BUFx24 it stood after 132 of the
# 170 gates, where its input load slowed the gate; BUFx12f there took the mean register 18 ps
# earlier and the tree's power at SS from 10.5 to 9.7 mW by the timer's default activity (run r18).
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root BUFx12f_ASAP7_75t_SL
set tree_skew 60
set tree_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -no_inverters \
  -max_skew $tree_skew -max_slew $tree_slew

# Check that every gated net got its own branch
# The trees are built from the clock ports, which reach through the gates. Naming the gated
# nets in -clk_nets instead built each of them as a separate tree, unbalanced against clk.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set leaf_fanout_max 64
set unbuilt 0
foreach gate $gates {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
    -filter "direction == input"]
  if {[llength $loads] > $leaf_fanout_max} {
    incr unbuilt
  }
}
if {$unbuilt} {
  error "cts: $unbuilt of [llength $gates] gated clock nets have no tree"
}
puts "cts: all [llength $gates] gated clock nets have a tree"

# Read the constraints again with the tree built
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Return the nets of a root's tree up to the clock gates, each with the driving buffer
proc ungated_tree {root} {
  set tree {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend tree [$out getNet] $inst
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $tree
}

# Return the mean arrival at the registers of a clock
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Give each SRAM a clock buffer beside its pin
# The registers next to the macros sit behind clock gates, so the free-running leaves there are
# few and far. Each macro gets its own buffer, fed from the free-running net that brings its pin
# closest to macro_clock_lead before the mean register. The macro inputs need about 50 ps of
# hold, and the read paths have more setup slack than the paths into the macros. On the extracted
# routes the macros came 2 to 30 ps earlier than aimed, and a lead of 30 ps put the edge store
# 61 ps before the mean and the skew over 80 ps (run r08).
set macro_clock_lead 15.0
set register_mean [mean_arrival clk]
set macro_target [expr {$register_mean - $macro_clock_lead}]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [$db findMaster BUFx6f_ASAP7_75t_SL]
set tries_per_macro 12
# Feeds longer than this took the tree nets they tapped over the 120 ps clock limit, and the ECO
# stage's repeaters there put the last register 56 ps later (run r18). The reach now counts from
# the tapped pin to the macro's buffer. A macro with no suitable net in reach takes the nearest ones.
set macro_feed_reach 120.0
puts [format "cts: registers of clk at %.1f ps on average, macros aimed at %.1f ps" $register_mean $macro_target]
foreach {pin root} $macro_clocks {
  set macro [$pin getInst]
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$pin getAvgXY] found x y
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + 3 * $dbu}]
  }

  # Place the buffer beside the pin and drive the pin from it
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clkbuf]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  # Both new nets are clock nets, so that they are estimated and routed as the tree's are. As
  # signal nets the feeds were estimated at the signal layers' resistance, and the macros came
  # 16 ps earlier than aimed on average (trial of this stage).
  set leaf [odb::dbNet_create $block ${name}_clk]
  $leaf setSigType CLOCK
  $pin connect $leaf
  [$buffer findITerm Y] connect $leaf

  # Feed that buffer from a buffer of its own at the tapped net
  # The feed buffer stands beside the tapped net's pin nearest the macro, so that the net takes a
  # short stub and the feed buffer drives the long wire. In run r20 the macros' buffers were tapped
  # straight from the tree: the net that fed L0's and L3's took 200 um of their wire, its stage
  # took 47.6 ps with 86 fF, and the 900 registers of the vertical pass's luma filter behind it
  # came last, 74.9 ps after L5's clock pin.
  set feed [odb::dbInst_create $block $macro_buffer ${name}_clkfeed]
  $feed setLocation $buffer_x $y
  $feed setPlacementStatus PLACED
  # The net takes a name of its own: a netlist may not give a wire its buffer's name.
  set feed_net [odb::dbNet_create $block ${name}_feed]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  set input [$feed findITerm A]

  # Rank the free-running nets by the distance of their nearest pin to the macro's buffer
  set candidates {}
  foreach {net driver} [ungated_tree [$block findNet $root]] {
    if {![regexp {^BUFx(8|12f|16f|24)_} [[$driver getMaster] getName]]} {
      continue
    }
    # The window lies 20 to 50 ps earlier than for a single buffer, for the second stage.
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival < $macro_target - 250.0 || $arrival > $macro_target - 50.0} {
      continue
    }
    set nearest ""
    foreach net_pin [$net getITerms] {
      lassign [[$net_pin getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $buffer_x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net $pin_x $pin_y]
      }
    }
    lappend candidates $nearest
  }
  if {![llength $candidates]} {
    error "cts: no net of the $root tree suits $name"
  }
  set near [lmap candidate $candidates {if {[lindex $candidate 0] > $macro_feed_reach * $dbu} continue; set candidate}]
  if {[llength $near]} {
    set candidates $near
  }

  # Try the nearest ones and keep the closest to the aim
  set best ""
  set best_error 1e30
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries_per_macro - 1}]] {
    lassign $candidate distance net tap_x tap_y
    $feed setLocation $tap_x $tap_y
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {abs($arrival - $macro_target) < $best_error} {
      set best $candidate
      set best_error [expr {abs($arrival - $macro_target)}]
      set best_arrival $arrival
    }
    $input disconnect
  }
  lassign $best distance net tap_x tap_y
  $feed setLocation $tap_x $tap_y
  $input connect $net
  puts [format "cts: %s fed from %s at %.1f um from its buffer, clock pin at %.1f ps" $name [$net getName] \
    [expr {double($distance) / $dbu}] $best_arrival]
}

# Delay axi_clk at its port until it is balanced to clk
# The crossings between the two clocks are timed as synchronous, so the smaller axi_clk tree is
# brought to within 15 ps of the clk mean by buffers in series ahead of its root.
set balance_buffer [$db findMaster BUFx4f_ASAP7_75t_SL]
set balance_tolerance 15.0
set port [$block findBTerm axi_clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 3 * $dbu}]
estimate_parasitics -placement
set core_mean [mean_arrival clk]
set balance_stages 8
for {set stage 0} {1} {incr stage} {
  set axi_mean [mean_arrival axi_clk]
  puts [format "cts: axi_clk at %.1f ps on average, clk at %.1f ps" $axi_mean $core_mean]
  if {$axi_mean > $core_mean - $balance_tolerance} {
    break
  }
  if {$stage == $balance_stages} {
    error "cts: axi_clk is still [format %.1f [expr {$core_mean - $axi_mean}]] ps early after $stage buffers"
  }
  set root [$port getNet]
  set buffer [odb::dbInst_create $block $balance_buffer axi_clk_balance_$stage]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block axi_clk_balanced_$stage]
  $net setSigType CLOCK
  foreach load [$root getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
}
global_connect
estimate_parasitics -placement
report_clock_skew

# Even out the leaves that took a macro
repair_clock_tree -max_skew $tree_skew
report_clock_skew

# Order the scan chains by clock leaf
source [file dirname [info script]]/restitch.tcl
estimate_parasitics -placement

# Repair setup at both corners and count the hold misses left to the ECO stage
set setup_margin_cts 0
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
report_hold_endpoints $stage_dir/hold_endpoints.txt 0
detailed_placement
check_placement

# Check and report
estimate_parasitics -placement
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/save.tcl
foreach corner [dict keys $corner_kit] {
  puts "cts: setup and hold at the $corner corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_tns -digits 1
