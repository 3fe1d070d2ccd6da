# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# corners, lvt and slvt. The srams have one typical view, which serves every corner.
set corner_liberty_files {}
foreach {corner code} {slow SS typical TT fast FF} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_*.lib]
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  dict set corner_liberty_files $corner $files
}
set liberty_files [dict get $corner_liberty_files slow]
# the DC clock gates load their clock pin with 6.4 fF against 2.4 fF for the others, and a leaf
# gate's clock pin switches on every edge while the gate is mostly shut
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICGx*_ASAP7_75t_L DFFHQN*_SL SDF*_SL \
  ICGx*DC_ASAP7_75t_SL}
set slvt_share_limit 32

# floorplan: outline frozen with the rtl
set die_width 137.268
set die_height 273.240
set die_margin 1.08
set core_width 135.108
set core_height 271.080
set target_utilization 0.53
set aspect_ratio 2.0
set macro_halo 1.08
set pin_channel 12.0
# stacked ways stand apart, because the lowest pin of the upper way is too near the lower
# way's M4 obstruction for the router's spacing rules
set way_gap 0.48
set tap_distance 25
set request_table_pattern *req*
set shadow_table_pattern *shadow*

# pins
set west_layer M4
set east_layer M4
set north_layer M5
set south_layer M5
set pin_edge_margin 4.0

# power grid: width, spacing, pitch, offset in um
set rail_width 0.018
set core_straps {M5 {0.12 0.072 5.4 0.3} M6 {0.288 0.096 5.4 0.513} M7 {0.544 0.096 10.8 2.0}}
set sram_straps {M5 {0.12 0.072 2.7 1.0}}
set sram_grid_halo 0.54
set via6_cut_pitch 0.078

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flop_pattern SDF*
set scan_enable_port scan_en
set scan_chains {fclk_m2s 2 fclk_s2m 2 hclk 1 core_clk 11}
set sync_first_stage_pattern *u_sync*.stage1*
set scan_band 1.08

# placement: the release layout takes seed 1, the placer's default; other seeds serve to see
# how far results hang on one placement
set place_density 0.62
set place_seed 1
set detail_max_displacement {20 5}

# spare groups for metal-only changes, one a grid point. The kit has no mux, so an
# and-or with one of the inverters on its select stands in.
set spare_prefix spare_
set spare_grid {6 12}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {inv_a INVx2_ASAP7_75t_L inv_b INVx2_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L \
  mux AO22x1_ASAP7_75t_L buffer BUFx2_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L}

# clock tree
set timing_corners {slow fast}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
set clock_ndr root_only
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set clock_gate_pattern ICG*
set unit_gate_patterns {*u_clock_gate*.u_icg *u_lane_gate*.u_icg *u_quiet_gate.u_icg *u_flit_gate.u_icg}
set setup_margin 0
# routed parasitics read up to 11 ps less hold at the log sram's data pins than
# the global-route estimate that the last repair sees
set hold_margin 20

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
set clock_min_routing_layer M4
# the kit's usual 0.25 left about a hundred gcell edges full at the edges of the sram columns.
# The horizontal layers keep no share back: M2 and M4 end at the sram pins, and M6 is the one
# horizontal layer over the macros. Any share there left one to four edges full after the repairs.
set global_route_adjustments {M2-M7 0.1 M2 0.0 M4 0.0 M6 0.0}
set global_route_iterations 100
set antenna_margin 10
# gaps beside slvt cells take slvt fill, for the implant
set fill_cells {}
foreach vt {L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# eco on the routed database
# new wires are timed on estimates until the next extraction, so the repair keeps 5 ps in hand
set eco_setup_margin 5
set eco_hold_margin 5
