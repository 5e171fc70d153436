# Scan chain order by clock leaf

# Return the scan flop whose SI a net reaches, through buffers and inverter pairs, or empty
proc si_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Remove buffers and inverters that drive nothing, and those before them that then drive nothing
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffers $input
}

# Reorder every chain so that neighbours share a clock leaf
# Hold on the path from QN to the next SI is met without buffers only when both flops see the
# same clock arrival. Stitched by place alone, 6,035 hold buffers went into the chains (run r09).
# Each chain keeps its flops, its first and its last flop. The leaves are taken from west to
# east by their mean x, and the flops of one leaf from west to east.
set block [ord::get_db_block]
set leaf_changes 0
foreach chain $scan_chains {
  set flops {}
  set si [si_load [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$si ne ""} {
    set flop [$si getInst]
    lappend flops $flop
    set si [si_load [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} {
    error "restitch: chain $chain has [llength $flops] flops"
  }

  # Group the inner flops by leaf and order them
  set inner [lrange $flops 1 end-1]
  set leaves [dict create]
  foreach flop $inner {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop [lindex [$flop getLocation] 0]]
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend ranked [list $mean [lmap member [lsort -real -index 1 $members] {lindex $member 0}]]
  }
  set order [list [lindex $flops 0]]
  foreach leaf [lsort -real -index 0 $ranked] {
    lappend order {*}[lindex $leaf 1]
  }
  lappend order [lindex $flops end]

  # Stitch in the new order
  set dropped {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set pin [[lindex $order $index] findITerm SI]
    lappend dropped [$pin getNet]
    $pin disconnect
    $pin connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
  }
  foreach net [lsort -unique $dropped] {
    remove_unloaded_buffers $net
  }

  # Count the neighbours on different leaves
  set changes 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  incr leaf_changes $changes
  puts [format "restitch: chain %2d, %5d flops on %3d leaves, %4d leaf changes" $chain [llength $order] [dict size $leaves] $changes]
}
puts "restitch: $leaf_changes neighbours on different leaves"
