# Metal-only change of the final layout
#
# The change comes as an edit list (EDITS), one edit a line, with # starting a comment:
#   net NET                    create a net
#   disconnect INSTANCE PIN    take a pin off its net
#   connect INSTANCE PIN NET   put an unconnected pin on a net
#   spare INSTANCE TEXT        record the function that a spare cell takes, for the record only
# Names are written as the DEF writes them. No edit can place, move, size or remove a cell, and the
# script fails on any line that it does not know or that names a supply.

set clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set base_dir [file dirname $::env(STAGE_INPUT)]

# Read the edit list whole before changing anything
set edits {}
set spares {}
set file [open $::env(EDITS)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} {
    continue
  }
  set keyword [lindex $words 0]
  switch -- $keyword {
    net { set count 2 }
    disconnect { set count 3 }
    connect { set count 4 }
    spare {
      if {[llength $words] < 3} {
        error "metal eco: line $number: spare needs an instance and its function"
      }
      lappend spares [list [lindex $words 1] [join [lrange $words 2 end]]]
      continue
    }
    default {
      error "metal eco: line $number: '$keyword' refused; only net, disconnect, connect and spare are allowed"
    }
  }
  if {[llength $words] != $count} {
    error "metal eco: line $number: $keyword takes [expr {$count - 1}] names, not [expr {[llength $words] - 1}]"
  }
  lappend edits [list $number {*}$words]
}
close $file
if {![llength $edits]} {
  error "metal eco: no edit in $::env(EDITS)"
}
puts "metal eco: [llength $edits] edits, [llength $spares] spare cells named in $::env(EDITS)"

# Return the instance terminal that an edit names, or stop
proc edit_pin {number name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: line $number: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: line $number: [[$inst getMaster] getName] $name has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "metal eco: line $number: $name/$pin is a supply pin"
  }
  return $iterm
}

# Run an edit on a pin with the dont_touch marks of its cell and net lifted, and set them again
# Spare cells carry dont_touch against repair, and the database refuses a connection to such a cell.
proc unguarded {iterm net body} {
  set objects [list [$iterm getInst]]
  if {$net ne "NULL"} {
    lappend objects $net
  }
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

# Check the spare cells that the list names
foreach spare $spares {
  lassign $spare name function
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: spare cell $name does not exist"
  }
  puts "metal eco: spare $name ([[$inst getMaster] getName]) takes $function"
}

# Record every cell's master, place, orientation and status, and every supply connection
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        lappend supplies [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] $supplies]
  }
  return $cells
}
set cells_before [cell_snapshot]

# Apply the edits
global_route -start_incremental
set touched [dict create]
foreach edit $edits {
  set args [lassign $edit number keyword]
  switch -- $keyword {
    net {
      lassign $args name
      if {[$block findNet $name] ne "NULL"} {
        error "metal eco: line $number: net $name exists"
      }
      odb::dbNet_create $block $name
      dict set touched $name 1
    }
    disconnect {
      lassign $args name pin
      set iterm [edit_pin $number $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "metal eco: line $number: $name/$pin is not connected"
      }
      dict set touched [$net getName] 1
      unguarded $iterm $net {
        $iterm disconnect
      }
    }
    connect {
      lassign $args name pin net_name
      set iterm [edit_pin $number $name $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "metal eco: line $number: $name/$pin is on [[$iterm getNet] getName]; disconnect it first"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "metal eco: line $number: no net $net_name"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        error "metal eco: line $number: $net_name is a supply net"
      }
      unguarded $iterm $net {
        $iterm connect $net
      }
      dict set touched $net_name 1
    }
  }
  puts "metal eco: line $number: $keyword [join $args { }]"
}

# Check that each changed net has one driver if it has loads, and route it again
set changed [open $stage_dir/changed_nets.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      lappend loads [$bterm getName]
    }
  }
  if {[llength $drivers] > 1 || ([llength $loads] && ![llength $drivers])} {
    error "metal eco: net $name has [llength $drivers] drivers ([join $drivers { }]) and [llength $loads] loads"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed "$name [llength $loads] driver [join $drivers { }] loads [join $loads { }]"
  puts "metal eco: net $name, driver [join $drivers { }], [llength $loads] loads"
}
close $changed
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Count what the router left
set markers 0
set file [open $stage_dir/drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "metal eco: [dict size $touched] nets routed again, $markers router markers"
if {$markers} {
  error "metal eco: $markers router markers, see $stage_dir/drc.rpt"
}

# Stop if any cell was placed, moved, sized or removed, or lost a supply
set cells_after [cell_snapshot]
set differences 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "metal eco: $name was removed"
    incr differences
  } elseif {[dict get $cells_after $name] ne $cell} {
    puts "metal eco: $name was $cell, is [dict get $cells_after $name]"
    incr differences
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "metal eco: $name was added"
    incr differences
  }
}
if {$differences} {
  error "metal eco: $differences cells changed, which a metal-only change must not do"
}
puts "metal eco: all [dict size $cells_after] cells keep their master, place, orientation, status and supplies"

# Check the routed database and save it before extraction, which drops the router's patches
check_placement
source $::env(WIRING_CHECK)
source [file dirname [info script]]/../flow/save.tcl
write_sdc $stage_dir/$top.sdc
file copy -force $base_dir/stream.txt $stage_dir/stream.txt
set record [open $stage_dir/spares.txt w]
foreach spare $spares {
  puts $record [join $spare " "]
}
close $record

# Write the base's spare list without the cells taken into use
set used [lmap spare $spares {lindex $spare 0}]
set source [open $base_dir/$top.spares.txt]
set target [open $stage_dir/$top.spares.txt w]
set kept 0
foreach line [split [string trimright [read $source] \n] \n] {
  set name [lindex [split $line] 0]
  if {$name in $used} {
    continue
  }
  puts $target $line
  if {![string match #* $line]} {
    incr kept
  }
}
close $source
close $target
puts "metal eco: [llength $used] spare cells taken into use, $kept left in $top.spares.txt"
