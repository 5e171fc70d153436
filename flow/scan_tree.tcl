# Scan enable tree

# Return the loads halved at the median of their wider spread until each part has at most
# limit loads. Each load is a list of object, x and y; each part is returned as a list of loads.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

# Drive each part from a new buffer at the centre of its loads, and return the buffers' inputs
proc drive_parts {parts master level} {
  global block scan_tree_count
  set inputs {}
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part])}]
    set name scan_en_tree_${level}_[incr scan_tree_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $part {
      set term [lindex $load 0]
      $term disconnect
      $term connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# Replace the scan_en net after the port buffer by a tree of a few levels
# Left to repair_design, the net became a chain of buffers 22 deep (run r09). Loads are split by
# place into parts of at most scan_leaf_loads, and each level of buffers above into parts of at
# most scan_branch_loads; one root buffer drives the trunks.
set scan_leaf_loads 48
set scan_branch_loads 8
set scan_tree_count 0
set db [ord::get_db]
set port_load [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set source_buffer [$port_load getInst]
set root_net [[$source_buffer findITerm Y] getNet]

# Collect the loads behind the buffers and inverters that timing-driven placement put on the
# net, with the parity of the inverters before each, and remove those cells
# Timing-driven placement also uses the clock inverters (CKINVDC) and the hold buffers (HB), so
# every buffer and inverter family of the library is followed. In run r13 only BUF and INV were,
# six CKINVDC cells stayed on the net as loads with about 1,470 scan flops behind them, and the
# deepest SE pin sat 16 cells below the port.
set repeater_masters {^(BUF|HB[0-9]|INV|CKINV)}
set inverter_masters {^(INV|CKINV)}
set loads {}
set inverted_loads {}
set removed {}
set queue [list $root_net 0]
while {[llength $queue]} {
  set queue [lassign $queue net parity]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $repeater_masters $master]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {$parity ^ [regexp $inverter_masters $master]}]
      lappend removed $inst
      continue
    }
    lassign [$term getAvgXY] found x y
    if {$parity} {
      lappend inverted_loads [list $term $x $y]
    } else {
      lappend loads [list $term $x $y]
    }
  }
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    $term disconnect
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach load [concat $loads $inverted_loads] {
  [lindex $load 0] connect $root_net
}
puts "scan_tree: [llength $removed] buffers and inverters removed"

# Drive the loads that take scan_en inverted from one inverter
if {[llength $inverted_loads]} {
  set inverted_inputs [drive_parts [list $inverted_loads] [$db findMaster INVx4_ASAP7_75t_R] inverter]
  foreach input $inverted_inputs {
    [lindex $input 0] connect $root_net
  }
}
set leaves [drive_parts [split_loads $loads $scan_leaf_loads] [$db findMaster BUFx6f_ASAP7_75t_R] leaf]
set branches [drive_parts [split_loads $leaves $scan_branch_loads] [$db findMaster BUFx12f_ASAP7_75t_R] branch]
set trunks [drive_parts [split_loads $branches $scan_branch_loads] [$db findMaster BUFx16f_ASAP7_75t_R] trunk]
# The root's net spans the core to the eight trunks, and as BUFx16f RVT it left 324.6 ps at a
# trunk input, over the 320 ps limit that the kept tree cannot repair (run r18).
set roots [drive_parts [list $trunks] [$db findMaster BUFx24_ASAP7_75t_SL] root]
lassign [lindex $roots 0] root_input
$root_input disconnect
$root_input connect $root_net
global_connect

# Keep the tree as built
# Repair otherwise resized the root down to BUFx2 and buffered behind it, 9 to 11 cells deep
# (runs r14 and r17).
set tree_cells [lmap input [concat $leaves $branches $trunks $roots] {[lindex $input 0] getInst}]
if {[info exists inverted_inputs]} {
  lappend tree_cells {*}[lmap input $inverted_inputs {[lindex $input 0] getInst}]
}
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set_dont_touch [get_nets [$root_net getName]]

puts "scan_tree: [llength $loads] loads, [llength $inverted_loads] inverted loads, [llength $leaves] leaves, [llength $branches] branches, [llength $trunks] trunks, one root"
