# Worst paths from and to named registers in the func mode at one corner, with the sign-off
# extraction: the figures behind an ECO's before-and-after table

source flow/settings.tcl

set corner [setting_from_env TIMING_CORNER slow]
set database [setting_from_env TIMING_DB $layout_dir/final.odb]
set spef_file [setting_from_env TIMING_SPEF ""]
set report_file [setting_from_env TIMING_REPORT ""]
set registers [setting_from_env TIMING_REGISTERS ""]

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view pad_view memory_view
set libraries [list \
  $platform_dir/lib/$cell_view.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_view.lib \
  $sram_dir/lib/${calibration_master}_$memory_view.lib \
  $sram_dir/lib/${lane_store_master}_$memory_view.lib]
foreach file [concat $libraries [list $database $spef_file]] {
  if {$file eq "" || ![file readable $file]} {
    error "cannot read '$file'"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc constraints/kumara_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $spef_file

# Each register's worst path out of its Q pin and into its data pin, both checks. Paths out of a
# lane reset end at recovery and removal checks of the lane's reset tree.
proc worst {side args} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [sta::time_sta_ui [$path slack]]] [$path check_role] [get_full_name [$path pin]]]
}

set out [open $report_file w]
puts $out [format "%-44s %-4s %-5s %8s %-14s %s" register side check slack role endpoint]
foreach pattern $registers {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "no register matches $pattern"
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lassign [worst $side -from [get_pins $name/Q]] slack role end
      puts $out [format "%-44s %-4s %-5s %8s %-14s %s" $name from $check $slack $role $end]
      lassign [worst $side -to [get_pins $name/D]] slack role end
      puts $out [format "%-44s %-4s %-5s %8s %-14s %s" $name to $check $slack $role $end]
    }
  }
}
close $out
puts [exec cat $report_file]
