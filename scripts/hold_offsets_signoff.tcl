# Hold paths on the sign-off's parasitics

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/hold_paths.tcl
set top $::env(TOP)
set kit $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set signoff_dir $::env(HOLD_OFFSETS_SIGNOFF)
set offsets_dir $::env(HOLD_OFFSETS_DIR)
set spef $signoff_dir/parasitics/$kit.spef
foreach file [list $::env(HOLD_OFFSETS_DEF) $spef $::env(SDC_FILE) $offsets_dir/endpoints_${mode}_$kit.tsv] {
  if {![file exists $file]} {
    error "hold_offsets_signoff: $file is missing"
  }
}
puts "hold_offsets_signoff: $mode at $kit on $spef"

# Read the libraries, taking the sign-off's own copy where it kept one
# The sign-off keeps copies of the SEQ libraries under liberty/ by their full path; the copies
# leave out the clock gates' power conditions, and the timer must read what the sign-off read.
foreach file [corner_libs $kit $layout_flavours] {
  set copy $signoff_dir/liberty[file normalize $file]
  if {[file exists $copy]} {
    puts "hold_offsets_signoff: the sign-off's copy of [file tail $file]"
    set file $copy
  }
  read_liberty $file
}

# Read the routed layout
read_lef $tech_lef
foreach file [cell_lefs $layout_flavours] {
  read_lef $file
}
read_def $::env(HOLD_OFFSETS_DEF)

# Read the sign-off's parasitics around the constraints
# The budgets of the constraints ask for clock arrivals, after which the timer keeps each net's
# reduced model, so the SPEF is read again once the constraints stand, as the sign-off does.
read_spef $spef
set clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
puts "hold_offsets_signoff: $mode at $kit, worst hold [format %.3f [sta::worst_slack -min]] ps"

# Report the listed ends
write_hold_paths $offsets_dir/endpoints_${mode}_$kit.tsv $offsets_dir/signoff_${mode}_$kit.txt {}
