# DESIGN
set design_top nobeoka_eq

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeram_256x64 fakeram7_128x64}
set memory_lefs {}
set memory_libs {}
foreach master $memory_masters {
  lappend memory_lefs $lef_dir/$master.lef
  lappend memory_libs $lib_dir/$master.lib
}

proc platform_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# The memories have a single typical view, so both corners read it.
set slow_libs [concat [platform_libs SS {L SL}] $memory_libs]
set fast_libs [concat [platform_libs FF {L SL}] $memory_libs]

# CELLS
set slvt_share_limit 0.35
set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage_pattern {*sync.stage1_q_reg}

# Flops map to DFFHQN only, since its SDFH twin replaces it at scan swap
# (DFFHQx4 has none). Scan flops, clock gates and latches come from the RTL or
# the scan scripts, never from mapping or repair.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* SDF* ICG* DHL* DLL*
}
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# SYNTHESIS
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_libs [concat [platform_libs SS L] $memory_libs]
# The platform's speed script ignores the delay target, which only Yosys's
# own script ({} here) reads. That one gave 7% fewer cells but 42 ps less
# placed slack.
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_abc_delay 700                 ;# ps
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load 3.898                ;# fF, four BUFx2 inputs
set synth_keep_modules {eq_sync* eq_clock_gate*}
set synth_keep_registers {eq_datapath*/c:*g_l1_pos*sample_q*}

# FLOORPLAN
set core_utilization 0.46
set core_aspect 0.5                     ;# height over width
set core_margin 2.16                    ;# um between die and core on every side
set row_height 0.270
set site_width 0.054
set site_name asap7sc7p5t
set memory_channel 5.0                  ;# um of soft blockage at each memory pin edge
set memory_halo 1.08                    ;# um of hard keep-out round each memory
set tap_distance 25                     ;# um between taps in a row, under the 30 um rule
# The outline is frozen at RTL freeze (the specification's Floorplan section),
# so the core no longer follows the netlist. Empty, it is sized from the
# utilization above.
set core_size {208.98 102.33}           ;# {width height} in um

# Memories are told apart by master and instance name. The sample and soft
# memories holding entries 0 to 255 stand at the north corners.
set sample_memory_pattern *sample*
set soft_memory_pattern *soft*
set model_memory_pattern *model*

# SLICE PLACEMENT
set active_parameter_pattern {u_model_regs.active_*}

# PINS
set pin_tracks 2                        ;# pin pitch in routing tracks
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}
set pin_length 0.5

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
set m8_strap {width 1.6 spacing 0.9 pitch 5.0 offset 2.0}
set m9_strap {width 1.6 spacing 0.9 pitch 5.0 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set macro_m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.0}
set cut_pitch_m6_m7 0.078               ;# V6 spacing of the DRC deck (45 nm), not the LEF's
set cut_pitch_m8_m9 0.114

# IR SOURCES
set bump_pitch 50.0                     ;# um between bumps of one rail
set bump_pad 16.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.60
set place_routability_driven 0          ;# no gain at 23% route usage, and up to 12 min more
set place_pad_global 0
set place_pad_detail 0

# REPAIR
set setup_margin 0                      ;# ps
set hold_margin 5                       ;# ps, flat timing reads hold a few ps worse
set max_utilization 80

# CLOCK TREE
set clock_wire_layer M5                 ;# the platform's clock wire default is 51 ohm/um, M5 has 19
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_pin clk
# The cfg_clk root delay of the specification's Clock tree section, built by
# the tree stage and topped up by the ECO.
set config_clock_delay_cell BUFx4_ASAP7_75t_L
set config_clock_window 15              ;# ps, cfg_clk mean from the crossing registers' at SS and FF
set config_clock_delay_limit 16

# DETAILED ROUTING
set route_end_iteration 64

# FILL
# Decap cells placed after routing can break the spacing to wires, so the
# rows are filled with plain fillers only.
set fill_cells {}
foreach flavour {L SL} {
  foreach fill {FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}

# ECO
set eco_setup_margin 5                  ;# ps
set eco_hold_margin 5                   ;# ps

# POWER ECO
# The memory clock gate of release 1.1, and the leaf buffers that may take
# the place of a leaf buffer that lost its memory pin.
set memory_gate_cell ICGx8DC_ASAP7_75t_L
set leaf_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
