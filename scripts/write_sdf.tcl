# SDF of the routed chip at one corner, from the sign-off extraction, for timed gate-level runs

source flow/settings.tcl

set corner [setting_from_env SDF_CORNER fast]
set database [setting_from_env SDF_DB $layout_dir/final.odb]
set spef_file [setting_from_env SDF_SPEF ""]
set sdf_file [setting_from_env SDF_OUT ""]

# views of each corner, as in the flat timing
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  puts "FAIL no corner $corner, only [join [dict keys $corner_views] {, }]"
  exit 1
}
lassign [dict get $corner_views $corner] cell_view pad_view memory_view

set libraries [list \
  $platform_dir/lib/$cell_view.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_view.lib \
  $sram_dir/lib/${calibration_master}_$memory_view.lib \
  $sram_dir/lib/${lane_store_master}_$memory_view.lib]
foreach file [concat $libraries [list $database $spef_file]] {
  if {$file eq "" || ![file readable $file]} {
    puts "FAIL cannot read '$file'"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

# Shift mode sets test_mode and rst_n, so the scan paths and the muxed clocks get their slews.
read_sdc constraints/kumara_shift.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

write_sdf -divider . -digits 4 $sdf_file
puts "SDF of $database at the $corner corner: $sdf_file"
