foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
read_db $::env(IN_DIR)/rrc.odb
read_spef $::env(IN_DIR)/rrc_typical.spef

foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
report_activity_annotation

puts "power: groups"
report_power -digits 6
puts "power: instances"
report_power -digits 6 -instances [get_cells *]
puts "power: end"
