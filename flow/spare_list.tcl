# Spare cell list

# Write the spare cells with their group, place and orientation
proc write_spare_list {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "# spare cells: name, master, group, lower-left x and y in um, orientation, clock or tie net of the first input"
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_g([0-9]+)_} $name -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    set first ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set first [[$iterm getNet] getName]
        break
      }
    }
    puts $file [format "%s %s %s %.3f %.3f %s %s" $name [[$inst getMaster] getName] $group \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [expr {$first eq "" ? "-" : $first}]]
    incr count
  }
  close $file
  return $count
}
