# -----------------------------------------------------------------------------
# settings.tcl   Place-and-route settings by stage
# -----------------------------------------------------------------------------

set design_name        kohala_lzd
set thread_count       4

# =============================================================================
# Kit
# =============================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir     $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir     /opt/orfs/flow/platforms/asap7
}

set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner only: placement is judged at SS, 0.63 V, 100 C.
set liberty_files {}
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $threshold]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeregfile_128x64.lib

set wire_rc_script     $platform_dir/setRC.tcl
set tracks_script      $platform_dir/openRoad/make_tracks.tcl

set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7*}

# =============================================================================
# Floorplan
# =============================================================================

# Cells and macros of the synthesized netlist over the core, in percent.
set core_utilization   60
set die_aspect         1.25
set core_margin        2.16

set macro_master       fakeregfile_128x64
set macro_halo         2.0

# Facing pin edges of a pair are this far apart. The 420 pins of a pair leave
# through the channel mouth on M3, M5 and M7 (64 tracks per um), of which about
# 35 per um are left once cell pins, straps and the router's reserve are taken.
# That asks for 12.2 um between the halos; 14 um keeps the mouths clear of
# overflow in trial global routes.
set channel_width      18.0

set tap_distance       25

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_spacing_tracks    3
set clock_pin_span        10.0

# =============================================================================
# Power grid
# =============================================================================

set power_net          VDD
set ground_net         VSS

#                      layer  width   spacing  pitch   offset
set rail_straps {
                       {M1    0.018   -        0.54    0}
                       {M2    0.018   -        0.54    0}
}
set core_straps {
                       {M5    0.12    0.072    5.4     0.300}
                       {M6    0.288   0.096    5.4     0.513}
                       {M8    1.6     1.0      21.6    2.0}
                       {M9    1.6     1.0      21.6    2.0}
}
set supply_pin_layers  {M8 M9}

# Stacked vias above M5 keep the deck's cut spacing (V6 0.045, V8 0.057).
set cut_pitch_m5_m8    0.078
set cut_pitch_m8_m9    0.114

# The kit gives M8 and M9 no resistance, which stops grid analysis.
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# =============================================================================
# Scan
# =============================================================================

set scan_chain_clocks  {core_clk 15 cfg_clk 1}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude       {*reset_sync*}
set sync_first_stage   {*sync_stage1*}

# =============================================================================
# Placement
# =============================================================================

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.65
set routing_adjustment 0.25
