# Design setup

source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_OPTIONS)
set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Read libraries at both corners
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libs [dict get $corner_kit $corner] $layout_flavours] {
    read_liberty -corner $corner $file
  }
}

# Read the netlist, or the database of the stage before
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $tech_lef
  foreach file [cell_lefs $layout_flavours] {
    read_lef $file
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $top
}

# Read constraints, and stop on any object pattern in them that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set patterns {}
    set options {}
    while {[llength $args]} {
      set args [lassign $args word]
      if {$word in {-filter -of_objects}} {
        set args [lassign $args value]
        lappend options $word $value
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {$pattern eq $::top} {
        continue
      }
      if {![llength [sdc_COMMAND {*}$options $pattern]]} {
        error "COMMAND: $pattern matches nothing"
      }
    }
    sdc_COMMAND {*}$options $patterns
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}

# Read wire models and bar cells
source $platform_dir/setRC.tcl
set_dont_use $dont_use_layout

# Leave scan_en free in layout, so that the shift paths from QN to SI get hold repair.
# Its own paths get the five functional cycles of one shift period: both sign-off modes hold
# scan_en constant by case analysis, so no signed-off path starts there, and the clock report
# times it against the shift clock. Timed in one functional cycle, repair rebuilt its tree
# into buffers and inverters 18 levels deep, and hold repair padded it (run r11).
# A report in shift mode keeps the mode's own constraints.
proc free_scan_enable {} {
  if {![info exists ::env(LAYOUT_MODE)] || $::env(LAYOUT_MODE) eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set shift_cycles 5
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
    set_multicycle_path -hold -end [expr {$shift_cycles - 1}] -from [get_ports scan_en]
  }
}
free_scan_enable

# Read the constraints again once the wires are extracted
# The port budgets count from the register nearest the mean clock arrival, which is picked when
# the constraints are read. Picked on unextracted wires, the ECO stage read its worst hold at
# +1.3 ps at FF where a later session on the same layout read a port path at -3.0 ps; picked
# again after extraction, that session read +0.3 ps (a trial of run r18).
proc reread_constraints {} {
  global clock_tree_built
  read_sdc $::env(SDC_FILE)
  free_scan_enable
}
