# Timing model of the routed chip at one corner

source flow/settings.tcl

# Each corner is written in a session of its own. With several corners loaded, the fast model
# takes the slow corner's delays and hides hold misses.
set corner [setting_from_env VIEW_CORNER slow]
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view pad_view memory_view
read_liberty $platform_dir/lib/$cell_view.lib
read_liberty $platform_dir/lib/$pad_view.lib
foreach macro [list $calibration_master $lane_store_master] {
  read_liberty $sram_dir/lib/${macro}_$memory_view.lib
}

read_db $layout_dir/final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(VIEW_LIB)
