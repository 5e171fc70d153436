# Stage checks

set block [ord::get_db_block]
set stage [file tail $stage_dir]
set faults {}

# Check that every endpoint is constrained and every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $stage_dir/check_setup.txt
set file [open $stage_dir/check_setup.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
    lappend faults $line
  }
}
close $file

# Check that every supply pin is on its supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are not on a supply net"
}

# Check that the macros are fixed inside the core, apart, and in an orientation their LEF allows
set core [$block getCoreArea]
set boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  lassign $corners lx ly ux uy
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  set allowed R0
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    set allowed {R0 R180 MX MY}
  }
  if {[$inst getOrient] ni $allowed} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  dict for {other box} $boxes {
    lassign $box other_lx other_ly other_ux other_uy
    if {$lx < $other_ux && $other_lx < $ux && $ly < $other_uy && $other_ly < $uy} {
      lappend faults "macro $name overlaps $other"
    }
  }
  dict set boxes $name $corners
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "$stage: FAIL $fault"
  }
  error "$stage: [llength $faults] checks failed"
}
puts "$stage: constraints, supplies and macros pass"
