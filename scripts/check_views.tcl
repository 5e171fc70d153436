# Views read-back

source [file dirname [info script]]/../flow/settings.tcl
set top $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set step $::env(CHECK_STEP)
set corner [string toupper $::env(VIEW_CORNER)]
set tag [string tolower $corner]
set result_file $check_dir/${step}_$tag.txt
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set result_file $check_dir/sdc_${mode}_$tag.txt
}
file delete $result_file

# Stop on a view that is not there
proc view_file {name} {
  global views_dir
  set path $views_dir/$name
  if {![file isfile $path] || [file size $path] == 0} {
    error "check_views: $path is missing or empty"
  }
  return $path
}

# Read a design's whole netlist at one corner of the kit
proc read_block {with_parasitics} {
  global corner layout_flavours top tag tech_lef
  read_lef $tech_lef
  foreach file [cell_lefs $layout_flavours] {
    read_lef $file
  }
  foreach file [corner_libs $corner $layout_flavours] {
    read_liberty $file
  }
  read_verilog [view_file $top.v]
  link_design $top
  if {$with_parasitics} {
    read_spef [view_file ${top}_$tag.spef]
  }
}

# Time every port from the clock ports alone
# No derates, uncertainty, drivers or case analysis, because the model leaves them to the top.
proc neutral_constraints {} {
  create_clock -name clk -period 909 [get_ports clk]
  create_clock -name axi_clk -period 1818 [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set axi_ports [lmap port [get_ports {axi_rst_n axi_a* axi_w* axi_b* axi_r* scan_in[15] scan_out[15]}] {
    get_full_name $port
  }]
  set inputs {}
  set outputs {}
  set axi_inputs {}
  set axi_outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk VDD VSS}} {
      continue
    }
    set axi [expr {$name in $axi_ports}]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      if {$axi} { lappend axi_inputs $port } else { lappend inputs $port }
    } elseif {$direction eq "output"} {
      if {$axi} { lappend axi_outputs $port } else { lappend outputs $port }
    }
  }
  set_input_delay 0 -clock clk $inputs
  set_input_delay 0 -clock axi_clk $axi_inputs
  set_output_delay 0 -clock clk $outputs
  set_output_delay 0 -clock axi_clk $axi_outputs
  set_load 10 [all_outputs]
}

# Write each port's direction and worst setup and hold slack
proc write_port_slacks {file_name} {
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    lappend lines [list $name [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  set file [open $file_name w]
  puts $file [join [lsort -index 0 $lines] \n]
  close $file
  puts "check_views: [llength $lines] ports written to $file_name"
}

# Read the abstract and the timing model under a one-instance top
if {$step eq "model"} {
  read_lef $tech_lef
  read_lef [view_file $top.lef]
  read_liberty [view_file ${top}_$tag.lib]
  read_verilog [file dirname [info script]]/views_top.v
  link_design views_top

  # Compare the abstract's pins with the model's
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "check_views: the LEF has no macro $top"
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_pins {}
  set pin_lines {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend lef_pins [$mterm getName]
    foreach mpin [$mterm getMPins] {
      set box [lindex [$mpin getGeometry] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      lappend pin_lines [list pin [$mterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
  # Compare bits only, because OpenROAD lists each bus of the model as a pin of its own too
  set lib_pins {}
  foreach pin [get_lib_pins */$top/*] {
    set name [get_name $pin]
    if {$name ni $lef_pins && [lsearch -glob $lef_pins "$name\\\[*"] >= 0} {
      continue
    }
    lappend lib_pins $name
  }
  set differing 0
  foreach name [concat $lef_pins $lib_pins] {
    if {$name ni $lef_pins || $name ni $lib_pins} {
      incr differing
    }
  }
  if {$differing} {
    error "check_views: $differing pins are only in one of LEF and Liberty"
  }
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  puts [format "check_views: %s is %.3f x %.3f um with %d signal pins, as in the Liberty" \
    $top $width $height [llength $lef_pins]]

  neutral_constraints
  write_port_slacks $result_file.tmp
  set file [open $result_file.tmp a]
  puts $file [list size $width $height]
  puts $file [join $pin_lines \n]
  close $file
}

# Time the routed netlist with its own parasitics, then with the derates of its constraints
# The model's input checks carry the derates that it was written with, and its clock-to-output
# arcs do not.
if {$step eq "block"} {
  read_block 1
  neutral_constraints
  write_port_slacks $result_file.tmp
  set derates 0
  set sdc [open [view_file ${top}_func_$tag.sdc]]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
      eval $line
      incr derates
    }
  }
  close $sdc
  if {!$derates} {
    error "check_views: no derates in the functional constraints"
  }
  write_port_slacks $check_dir/derated_$tag.txt
}

# Read a mode's constraints where nothing outside the views can be sourced
if {$step eq "sdc"} {
  set with_parasitics [expr {$mode eq "func"}]
  read_block $with_parasitics
  set sdc [view_file ${top}_${mode}_$tag.sdc]
  rename source check_views_source
  proc source {args} {
    error "check_views: the constraints source [lindex $args end]"
  }
  set failed [catch {read_sdc $sdc} message]
  rename source {}
  rename check_views_source source
  if {$failed} {
    error "check_views: $sdc does not read: $message"
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "check_views: $command is defined after reading $sdc"
    }
  }
  puts "check_views: $sdc reads on its own, clocks [lmap clock [all_clocks] { get_name $clock }]"
  if {$with_parasitics} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_port_slacks $result_file.tmp

    # Report the margin that the crossings leave for skew between the clock pins
    foreach {launch capture} {clk axi_clk axi_clk clk} {
      set slacks {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      }
      puts "check_views: $launch to $capture at $corner, worst setup slack [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
    }
  } else {
    close [open $result_file.tmp w]
  }
}

file rename -force $result_file.tmp $result_file
puts "check_views: $step $tag done"
