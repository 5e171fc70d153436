# Scan flop swap

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops. Every register must have a scan twin, so any other flop stops the flow.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "scan: $master ([$inst getName]) has no scan twin"
  }
}
puts "scan: swapping [llength $flops] flops"

# Replace each DFFHQN by the SDFH of the same drive and flavour. swapMaster refuses masters
# with other pins, so the flop is rebuilt under its own name and place.
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  regsub {^DFFHQN} $master SDFH scan_master
  set flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  $flop setOrient $orientation
  $flop setLocation {*}$location
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
}
global_connect

source [file dirname [info script]]/save.tcl
