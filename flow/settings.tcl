# platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set site_name asap7sc7p5t
set macro_masters {fakeram7_256x256 fakeram7_256x32}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}

# slow corner, every threshold flavour that synthesis may pick
set slow_lib_files {}
foreach flavour {RVT LVT SLVT} {
  lappend slow_lib_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  lappend slow_lib_files $platform_dir/lib/NLDM/$macro.lib
}

# floorplan
set target_utilization 0.53
set aspect_ratio 2.0
set core_margin 2.16
set macro_halo 2.0
set min_channel_rows 14.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set south_pin_layer M5
set west_pin_layer M4
set pin_corner_space 5.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7

# scan
set scan_chains 8
set lockup_master DLLx1_ASAP7_75t_R
set asynchronous_inputs {core_rst_n tx_rst_n rx_rst*_n ctl_*}
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R

# placement
# the repairs take no cell that synthesis may not take. the RVT XOR2 and
# XNOR2 are barred because their fast view has an arc that their slow view
# lacks, which the repairs would not see with both corners loaded.
set place_density 0.60
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
  XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
}

# spare cells
# each group is tied low by a tie cell of its own. the flip-flop and the
# clock gate are the design's own kinds, and every third group has a clock gate.
set spare_prefix spare
set spare_groups 64
set spare_group {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  sdfh SDFHx1_ASAP7_75t_R 1
}
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_clock_gate_every 3
set spare_tie TIELOx1_ASAP7_75t_R
set spare_spacing 10.0
set spare_units {
  u_segmenter u_queue_manager u_cell_buffer u_scheduler
  g_tx_lane[0] g_tx_lane[1] g_tx_lane[2] g_tx_lane[3]
  g_rx_lane[0] g_rx_lane[1] g_rx_lane[2] g_rx_lane[3]
  u_deskew u_cell_merge u_reorder u_reorder_buffer u_grant u_reassembler u_registers
}
