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

# Placement is judged at the slow corner (SS, 0.63 V, 100 C). From the clock
# tree on, the fast corner (FF, 0.77 V, 0 C) is loaded beside it for hold.
# The macro has one view, which serves both corners.
proc corner_liberty {corner} {
  set files {}
  foreach threshold {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $threshold $corner]
    }
  }
  lappend files $::platform_dir/lib/NLDM/fakeregfile_128x64.lib
  return $files
}
set liberty_files      [corner_liberty SS]
set corner_libraries   [dict create slow [corner_liberty SS] fast [corner_liberty FF]]

proc read_corners {} {
  define_corners {*}[dict keys $::corner_libraries]
  dict for {corner files} $::corner_libraries {
    foreach liberty $files {
      read_liberty -corner $corner $liberty
    }
  }
}

set wire_rc_script     $platform_dir/setRC.tcl
set extraction_rules   $platform_dir/rcx_patterns.rules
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

# The outline was sized from the utilization at the RTL freeze of release 1.0
# and is held since, because the chip's floorplan and the pin plan rest on it.
# A netlist that would size it otherwise only moves the utilization.
set die_size           {205.200 164.160}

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
# The M1 and M2 rails are 18 nm wide, so the M5 straps that feed them stand
# 3.6 um apart. M8 and M9 carry no signals and repeat every 10.8 um.
set core_straps {
                       {M5    0.12    0.072    3.6     0.300}
                       {M6    0.288   0.096    5.4     0.513}
                       {M8    1.6     1.0      10.8    2.0}
                       {M9    1.6     1.0      10.8    2.0}
}

# Each history macro draws about 16 mA through its M4 supply bars. Over the
# macros, wide M5 straps take the bars, and M6 and M7 straps carry the current
# up to every M8 strap that crosses the macro. The M5 straps keep 0.35 um
# clear of both macro edges, where the signal pins lie.
set macro_straps {
                       {M5    0.312   0.688    2.0     0.7}
                       {M6    0.544   1.616    4.32    0.3}
                       {M7    0.544   1.616    4.32    0.6}
}
set cut_pitch_macro    0.078
set supply_pin_layers  {M8 M9}

# Stacked vias above M5 keep the deck's cut spacing (V6 0.045, V8 0.057).
set cut_pitch_m5_m8    0.078
set cut_pitch_m8_m9    0.114

# Under the 1.6 um M8 straps, the M6 and M7 landings of the M5 to M8 stack
# keep to 640 nm of height, the deck's largest for an M6 shape across its
# direction, so the stack takes four rows of cuts at most.
set stack_rows_m5_m8   4

# The kit gives M8 and M9 no resistance, which stops grid analysis.
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# =============================================================================
# Scan
# =============================================================================

# The chains share out the flops of both clocks evenly. The cfg_clk flops
# lead the last chain, and a lockup latch on their own leaf clock hands over
# to the core_clk flops behind them. The limit leaves two of the 987 shift
# cycles free for flops added by a later ECO.
set scan_chain_count   16
set scan_chain_clocks  {core_clk cfg_clk}
set scan_shared_chain  15
set scan_chain_limit   985
set scan_lockup_cell   DLLx1_ASAP7_75t_R
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude       {*reset_sync*}
set scan_spare_cells   {spare_*}
set sync_first_stage   {*sync_stage1*}

# =============================================================================
# Placement
# =============================================================================

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.65
set place_setup_margin 0
set routing_adjustment 0.25

# =============================================================================
# Spare cells
# =============================================================================

# Cells of every group and their count, regular Vt. The hold delay is the
# HB1xp67 that the scan inputs take. Repair never picks fractional-drive
# cells, but a scripted insertion or a later ECO may.
set spare_flavor       R
set spare_group {
                       {INVx2    2}
                       {BUFx4    1}
                       {HB1xp67  1}
                       {NAND2x1  2}
                       {NOR2x1   2}
                       {AOI22x1  1}
                       {OAI22x1  1}
                       {XOR2x1   1}
                       {TIELOx1  1}
                       {TIEHIx1  1}
}
set spare_tie_low      TIELOx1
set spare_flop         SDFHx1

# Largest step of the main grid, in um. Half the diagonal of a step is
# 12.7 um, the reach from a group to any logic cell outside the channels. A
# cell deep in a channel is reached from the group at its mouth, at most half
# the channel across and the macro, halo and group clearance along.
set spare_pitch        18.0
set spare_reach        13.0
set spare_channel_reach 38.0

# Denser grid over the units where control fixes are most likely. A unit's
# region is the box of the middle 80 % of its cells after global placement.
# Each dense group holds the unit's count of spare flops.
set spare_dense_pitch  6.5
set spare_dense_share  0.8
#                      unit                        flops
set spare_dense_units {
                       {u_regs                     4}
                       {u_front_end.u_rollback     1}
                       {u_back_end.u_egress        1}
}

# The group nearest to each single stage-valid flop holds a spare flop too.
# The dense groups' spare flops nearest to the status synchronizers take
# cfg_clk.
set spare_flop_anchors {*valid$_*}
set spare_cfg_anchors  {u_regs.g_status_sync*}
set spare_cfg_flops    2

# =============================================================================
# Clock tree
# =============================================================================

set clock_root_buffer  BUFx12f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer   M5
set clock_sink_cluster 24
set clock_max_skew     40

# Scheduled offsets, in ps from the mean arrival of the other flops: pin
# pattern and offset. The history macros are clocked late, because their
# write data arrives late (-37 ps at the placement with no offset) while their
# read data has over 300 ps to spare. The tree builder gives each macro a leaf
# buffer of its own for its 50 fF of clock pins, which lands them about 70 ps
# after the flops, and the schedule takes that figure.
# ack_good takes the verdict of the retry inputs, whose budget counts from
# the mean arrival. The tree builder hung the rollback unit's port registers
# 30 to 42 ps early (route-4, route-5), which the acknowledgement compare
# cannot spare, so ack_good is held at the mean.
set clock_offsets {
                       {u_back_end.u_history.g_bank*.u_bank.u_macro/*clk}  70
                       {u_front_end.u_rollback.ack_good*/CLK}                0
}

# =============================================================================
# Repair and routing
# =============================================================================

set setup_margin       5
set hold_margin        10

# Sign-off read setup up to 1.5 ps and hold up to 5.3 ps below the router on
# the same layout (runs check-3 and check-6). The routed repair aims at the
# block's targets of +5 ps setup and +6 ps hold plus those gaps, rounded up.
set routed_setup_margin 8
set routed_hold_margin  12

# Each switching input meets a buffer of its own at the pin before any logic,
# so that the neighbour's driver sees one known load. Clock inputs keep their
# tree roots, and inputs whose loads are all buffers already need none. The
# buffers are kept from repair, so they are SLVT from the start: an RVT BUFx4
# took 43 ps at SS on the retry inputs, whose paths then missed (run route-3).
set port_buffer_cell   BUFx4_ASAP7_75t_SL
set port_buffer_skip   {core_clk cfg_clk scan_clk}
set port_buffer_inset  1.0

# In shift mode at FF the scan inputs reach their first flops only a few ps
# after the clock, so a delay cell stands behind each of their port buffers.
# HB1xp67 gives 12 to 17 ps at FF into the light load of one scan input.
set scan_hold_ports    scan_in*
set scan_hold_cell     HB1xp67_ASAP7_75t_R
set diode_cell         ""
# Plain fill only, since decap cells added after routing can break spacing
# to the wires around them.
set filler_cells       {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set route_threads      $thread_count

# =============================================================================
# Layout sessions
# =============================================================================

# Timing scenes: each mode at each corner. The shift mode joins once the
# clock tree exists, so that repair also holds the scan chains and the
# scan_clk network in shift.
proc define_scenes {modes} {
  foreach mode $modes {
    foreach corner [dict keys $::corner_libraries] {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
    }
  }
}

proc propagate_clocks {modes} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  set modes func
  if {$::clock_tree_built} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    lappend modes shift
  }
  define_scenes $modes
  if {$::clock_tree_built} {
    propagate_clocks $modes
  }
}

# Opens a saved stage for the stages from the clock tree on. Before the tree
# is built, clocks stay ideal and the port budgets count from the clock pins.
proc open_layout {database tree_built} {
  dict for {corner files} $::corner_libraries {
    foreach liberty $files {
      read_liberty $liberty
    }
  }
  read_db $database
  set ::clock_tree_built $tree_built
  read_modes
  unset_case_analysis [get_ports scan_en]
  source $::wire_rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_extraction_rules_file $::extraction_rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  set_dont_use $::dont_use_cells
  flow_hook constraints
}

# =============================================================================
# Tool hooks
# =============================================================================

# A tool's own steps come from the file that FLOW_HOOKS names, as procs called
# hook_STEP. Without it, each step keeps to the plain commands.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {step args} {
  if {[llength [info procs ::hook_$step]] == 0} {
    return {}
  }
  return [::hook_$step {*}$args]
}
