# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_masters {fakeram7_256x256 fakeram7_2048x39}
set tap_master TAPCELL_ASAP7_75t_R

# Return the Liberty files of one corner (SS, TT or FF) for the given threshold flavours.
proc corner_libs {corner flavours} {
  global lib_dir macro_masters
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# Return the cell LEFs for the given threshold flavours, macros last.
proc cell_lefs {flavours} {
  global lef_dir macro_masters
  set tags [dict create LVT L RVT R SLVT SL]
  set files {}
  foreach vt $flavours {
    lappend files $lef_dir/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

# Synthesis
set synth_flavours {LVT RVT SLVT}
set slvt_share_max 0.25
# Plain flops without a scan twin, latches and falling-edge flops are barred, so that every
# register can be swapped for an SDFH after the floorplan. The full adder cell is barred too,
# because its weak carry output made chains that missed the clock by 300 ps after placement.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* FAx1_*}
set dont_use_synth [concat $dont_use_common SDF*]

# Layout corners
set layout_flavours $synth_flavours
set corners {slow fast}
set corner_kit {slow SS fast FF}
set dont_use_layout $dont_use_common

# Delay cells for hold repair
# The bar on weak cells also takes the HB delay cells, so hold repair padded with BUFx4 and
# needed 5,276 cells (run r14). The ECO stage frees them for its hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Floorplan
set core_margin 2.16
set core_width 289.17
set core_height 289.17
set utilization_target 0.53
set utilization_tolerance 0.01
set utilization_max 0.65
set aspect_max 1.5
set core_height_min 262.0
set macro_halo 2.0
set pin_channel 14.0
# L4 and L5 face one channel with about 1,050 pins. At 14 um the shared channels held the
# tightest gcells of the die, at the west pin edges of L5 and C0 (run r17).
set shared_pin_channel 20.0
set pin_channel_min 10.0
set macro_orientations {R0 MY}
set macro_x_grid 0.432
set macro_back_gap 0.2
set macro_y_grid 2.16
# Global routing cells are 0.57 um squares from the die origin on this platform
set gcell_size 0.57
set tap_distance 25

# Macros by role, found by instance name
set macro_roles {
  L0 *u_luma0.* L1 *u_luma1.* C0 *u_chroma0.*
  L2 *u_luma2.* L3 *u_luma3.* C1 *u_chroma1.*
  L4 *u_luma4.* L5 *u_luma5.* C2 *u_chroma2.*
  E *u_edge_store.*
}
# Rows from west to east, each macro with its orientation
# MY faces the pins east and R0 west. U2 stands at the west end of the north row above the
# vertical pass, U0 east of it above the horizontal pass, and U1 at the east end of the south
# row, so that no unit's data crosses another's under the row (run r07). C2 faces a channel of
# its own at the core's west edge and C0 one of its own after L5, so that no channel holds two
# units' pins. With C2 and C0 facing one channel, U0's capture registers stood in it and U2's
# read data crossed over the macros on M6 to them, and global routing overflowed at the pin
# edges of L5 and C0 and at the mouth of L0's channel (run r18).
set north_row {C2 R0 L4 MY L5 R0 C0 R0 L0 MY L1 MY}
set south_row {L2 MY L3 MY C1 MY}
set edge_store E

# Pins by edge; the clocks enter at the north-east corner
set pins_west {rec_* edge_* rst_n scan_en scan_in*}
set pins_east {out_* scan_out*}
set pins_south {axi_a* axi_w* axi_b* axi_r*}
set pins_clock {clk axi_clk}
set pin_plan [file join [file dirname [info script]] pins-1.4.txt]
set clock_pin_span 12.0

# Power grid
set rail_width 0.018
set mesh_pitch 5.4
set m5_width 0.12
set m5_offset 1.0
set m6_width 0.288
set m6_offset 1.0
set top_width 1.6
set top_pitch 10.8
set m9_offset 2.0
set stack_cut_pitch {0.34 0.114}
set stack_columns 2
set bump_pitch 50.0
set bump_pad 16.0

# Scan chains; the last one runs on axi_clk
set scan_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set chain_spread_max 2

# Placement
set signal_layers M2-M7
set top_signal_layer M7
set top_supply_layer M9
set clock_layers M4-M7
set place_density 0.45

# Routing
# The platform holds back a quarter of every layer for the detailed router. With that reserve
# 367 gcell edges overflowed by up to four tracks, in the pin channels and under the L0 channel,
# all with free tracks (run r07). At 0.15 on every layer 43 edges were left, at the mouths of
# the macro pin channels and in the dense logic south of C0, while the detailed router used
# little of the reserve (run r09). M2 keeps more, for pin access, and M3 to M7 keep 0.10;
# with M3 at 0.15 one to three edges were left (run r11).
set routing_reserve {M2 0.20 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
# Cell density is held down under the channel that L4 and L5 share, from its mouth to
# mouth_reach under L5, and in the channel itself. The placer counts the blocked share as
# filled and then applies its own target, so a limit of 25% leaves about 20% cells under the
# mouth and 6% in the channel (run r26).
set mouth_macros {L4 L5}
set mouth_depth 45.0
set mouth_reach 16.0
set mouth_density 25
set setup_margin 0
set report_paths 20
set module_paths 5000
set stall_register u_stall.stall_q*

