# Spare cell groups for metal-only changes, sourced in the placement session

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Each group is laid out in two rows around its grid point, the flop with the ties below and the
# logic above. The detailed placement that follows moves them into the nearest free sites.
set spare_lower {flop sg13g2_sdfrbp_1 tielo0 sg13g2_tielo tielo1 sg13g2_tielo tiehi sg13g2_tiehi}
set spare_upper {
  nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 inv sg13g2_inv_4 buf sg13g2_buf_4
  mux2 sg13g2_mux2_2 a21o sg13g2_a21o_2
}

# A group ties fifteen inputs low, more than the fanout limit of 8 allows one tie cell, so they
# share two tielo cells.
set spare_ties {
  tielo0 {nand2 A nand2 B nor2 A nor2 B inv A buf A mux2 A0 mux2 A1}
  tielo1 {mux2 S a21o A1 a21o A2 a21o B1 flop D flop SCD flop SCE}
  tiehi {flop RESET_B}
}

# grid points clear of the macros and their halos
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
      [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
  }
}
set points {}
for {set column 0} {$spare_offset + $column * $spare_pitch < [microns [$core dx]]} {incr column} {
  for {set row 0} {$spare_offset + $row * $spare_pitch < [microns [$core dy]]} {incr row} {
    set x [expr {[$core xMin] + [dbu [expr {$spare_offset + $column * $spare_pitch}]]}]
    set y [expr {[$core yMin] + [dbu [expr {$spare_offset + $row * $spare_pitch}]]}]
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend points [list $column $row $x $y]
    }
  }
}

# groups
set clock_net [[[signal_pad core_clk] findITerm p2c] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
set spare_area 0.0
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach point $points {
  lassign $point column row x y
  set prefix spare_${column}_${row}
  set cells {}
  foreach {layer rise} [list $spare_lower 0 $spare_upper $row_height] {
    set width 0
    foreach {suffix master_name} $layer {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set bottom [expr {min($y + $rise, [$core yMax] - 2 * $row_height + $rise)}]
    foreach {suffix master_name} $layer {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      dict set cells $suffix $inst
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $square_um}]
    }
  }

  dict for {tie loads} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [[dict get $cells $tie] getFirstOutput] connect $net
    foreach {suffix pin} $loads {
      [[dict get $cells $suffix] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  [[dict get $cells flop] findITerm CLK] connect $clock_net

  # The flop stays free, because the clock tree builder stops on a dont_touch register.
  dict for {suffix inst} $cells {
    if {$suffix ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
}
global_connect

set groups [llength $points]
set report [open $report_dir/spares.txt w]
puts $report "spare_groups $groups"
puts $report "spare_cells $spare_count"
puts $report [format "spare_area_um2 %.1f" $spare_area]
close $report
puts [format "spares: %d groups, %d cells, %.1f um2" $groups $spare_count $spare_area]
