# Scan chain stitching

set block [ord::get_db_block]

# Return the scan flops behind a clock port, following clock gates and buffers
proc flops_on_clock {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[string match ICG* $master] || [string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![string match fakeram* $master]} {
        error "chains: clock of $port reaches [$inst getName] ($master)"
      }
    }
  }
  return $flops
}

# Return the centre of an instance or a port in microns
proc centre {object} {
  set box [$object getBBox]
  set scale [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]
}

# Remove the tie logic that held a scan_out port low, once nothing else reads it
proc remove_driver {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Find the flops of each clock
set core_flops [flops_on_clock clk]
set axi_flops [flops_on_clock axi_clk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {[llength $core_flops] + [llength $axi_flops] != $all_flops} {
  error "chains: $all_flops scan flops, but [llength $core_flops] on clk and [llength $axi_flops] on axi_clk"
}

# Cut the clk flops into bands by height, each band ordered from west to east. Bands are
# handed to chains in the order of their scan_in pins up the west edge.
set core_chains [lrange $scan_chains 0 end-1]
set axi_chain [lindex $scan_chains end]
set ranked [lsort -real -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 1]}]]
set band_size [expr {double([llength $ranked]) / [llength $core_chains]}]
set chain_by_height [lsort -real -index 1 [lmap chain $core_chains {
  list $chain [lindex [centre [$block findBTerm scan_in\[$chain\]]] 1]
}]]
set members [dict create]
for {set band 0} {$band < [llength $core_chains]} {incr band} {
  set first [expr {round($band * $band_size)}]
  set last [expr {round(($band + 1) * $band_size) - 1}]
  set order [lsort -real -index 1 [lmap item [lrange $ranked $first $last] {
    list [lindex $item 0] [lindex [centre [lindex $item 0]] 0]
  }]]
  dict set members [lindex $chain_by_height $band 0] [lmap item $order {lindex $item 0}]
}
set order [lsort -real -index 1 [lmap inst $axi_flops {list $inst [lindex [centre $inst] 0]}]]
dict set members $axi_chain [lmap item $order {lindex $item 0}]

# Stitch each chain from its scan_in pin through SI and QN to its scan_out pin
dict for {chain flops} $members {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  remove_driver $old
  puts [format "chains: chain %2d has %5d flops" $chain [llength $flops]]
}
