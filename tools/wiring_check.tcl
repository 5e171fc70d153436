# Wiring check of a routed database

set faults [check_wiring]
if {$faults} {
  error "wiring check: $faults wiring faults"
}
puts "wiring check: no wiring faults"
