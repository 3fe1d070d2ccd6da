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

# slow corner, lvt and slvt
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macro_masters {
  lappend liberty_files $lib_dir/$macro.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICGx*_ASAP7_75t_L DFFHQN*_SL SDF*_SL}
set slvt_share_limit 32

# floorplan
set target_utilization 0.53
set aspect_ratio 2.0
set die_margin 1.08
set macro_halo 1.08
set pin_channel 12.0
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

# placement
set place_density 0.62
set detail_max_displacement {20 5}

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
