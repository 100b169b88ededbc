# Floorplan: the frozen die and core, pad ring, macro rows

source flow/stage.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_timing_views
read_verilog $netlist_file
link_design $top_module
read_constraints $sdc_file
source $rc_file
check_constraints $report_dir/floorplan_constraints.txt

set db [ord::get_db]
set block [ord::get_db_block]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# core
foreach lib [$db getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set sized_width [expr {round($core_side / $site_width) * $site_width}]
set sized_height [expr {round($core_side / $row_height) * $row_height}]

# Once the outline is fixed at RTL freeze, the core box no longer follows the netlist. The size
# that the netlist would ask for is still reported, and the utilization check judges the rest.
# A derivative starts without a frozen outline, and its square core is sized from the netlist.
set frozen [expr {[info exists frozen_core_box] && $frozen_core_box ne ""}]
if {$frozen} {
  lassign $frozen_core_box core_x core_y core_right core_top
  set core_width [expr {$core_right - $core_x}]
  set core_height [expr {$core_top - $core_y}]
} else {
  set core_width $sized_width
  set core_height $sized_height
}

# die, from the core and from the pad count
set corner_master [$db findMaster $pad_corner_master]
set corner_size [microns [$corner_master getWidth]]
set pad_master [$db findMaster $signal_pad_master]
set pad_width [microns [$pad_master getWidth]]
set pad_depth [microns [$pad_master getHeight]]
set bondpad_size [microns [[$db findMaster $bondpad_master] getHeight]]
set ring_offset [expr {$seal_ring_margin + $bondpad_size}]

set most_pads 0
dict for {edge pads} $pad_edges {
  set most_pads [expr {max($most_pads, [llength $pads])}]
}
set die_for_pads [expr {2 * ($ring_offset + $corner_size) + $most_pads * $pad_width + ($most_pads + 1) * $pad_min_gap}]
set die_for_core [expr {max($core_width, $core_height) + 2 * ($ring_offset + $pad_depth + $pad_ring_gap)}]

# The core corner sits on the site grid counted from the die corner, which keeps cell pins on
# the Metal1 to Metal5 tracks.
if {$frozen} {
  set die_side $frozen_die_side
  if {$die_for_pads > $die_side || $die_for_core > $die_side} {
    error [format "frozen die of %.2f um is smaller than the pads (%.2f um) or the core (%.2f um) need" \
      $die_side $die_for_pads $die_for_core]
  }
  foreach {value step} [list $core_x $site_width $core_y $row_height $core_width $site_width $core_height $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
      error "frozen core box $frozen_core_box is off the site grid"
    }
  }
} else {
  set die_side [expr {ceil(max($die_for_pads, $die_for_core))}]
  set core_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
  set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]
}
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

dict for {layer pitches} $track_pitches {
  set offset [expr {[dict exists $track_offsets $layer] ? [dict get $track_offsets $layer] : 0.0}]
  make_tracks $layer -x_offset $offset -x_pitch [lindex $pitches 0] -y_offset $offset -y_pitch [lindex $pitches 1]
}

# A derivative can name a macro placement of its own.
if {![info exists macro_script]} {
  set macro_script flow/macros.tcl
}
source $macro_script
apply_case macros
check_macros
source flow/pads.tcl

# Rows are cut inside the halos, so no cell, buffer or clock cell lands there later.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# figures
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die_um %.2f x %.2f (%s-limited)" $die_side $die_side \
  [expr {$die_for_core >= $die_for_pads ? "core" : "pad"}]]
puts $report [format "core_um %.2f x %.2f at %.2f %.2f" $core_width $core_height $core_x $core_y]
puts $report [format "cell_area_um2 %.0f (%d flops at scan size)" $cell_area $flop_count]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "die_for_pads_um %.2f die_for_core_um %.2f" $die_for_pads $die_for_core]
puts $report [format "core_for_utilization_um %.2f x %.2f (outline %s)" $sized_width $sized_height \
  [expr {$frozen ? "frozen" : "sized from the netlist"}]]
close $report
puts [exec cat $report_dir/floorplan.txt]

check_supplies
save_stage floorplan
