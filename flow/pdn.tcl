# Power grid

source flow/stage.tcl
open_stage scan

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths [dict get $core_ring width] -spacings [dict get $core_ring spacing] \
  -core_offsets [dict get $core_ring offset] -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5 -width [dict get $metal5_straps width] \
  -pitch [dict get $metal5_straps pitch] -offset [dict get $metal5_straps offset] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [dict get $topmetal1_straps width] \
  -pitch [dict get $topmetal1_straps pitch] -offset [dict get $topmetal1_straps offset] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The memories bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes, which the core grid
# never touches, so Metal5 stripes cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
  -cells [list $lane_store_master $calibration_master]
add_pdn_stripe -grid sram_grid -layer Metal5 -width [dict get $sram_straps width] \
  -pitch [dict get $sram_straps pitch] -offset [dict get $sram_straps offset]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net, and every net on the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage grid
