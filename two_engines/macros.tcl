# Macro placement of the two-engine chip

set block [ord::get_db_block]

# macros by query
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role ""
  dict for {name pattern} $macro_patterns {
    if {[regexp -- $pattern [$inst getName]]} {
      set role $name
    }
  }
  if {$role eq ""} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  if {[dict exists $macros $role]} {
    error "two macros match $role: [[dict get $macros $role] getName] and [$inst getName]"
  }
  dict set macros $role $inst
}
foreach role {outq lane0 lane1 lane2 lane3 cal0 cal1 engine0 engine1} {
  if {![dict exists $macros $role]} {
    error "no macro for $role"
  }
}

proc macro_size {role} {
  set master [[dict get $::macros $role] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {role x y} {
  set inst [dict get $::macros $role]
  set orient [dict get $::macro_orientations $role]
  set x [expr {round($x / 0.005) * 0.005}]
  set y [expr {round($y / 0.005) * 0.005}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-8s %-40s %s at %.3f %.3f" $role [$inst getName] $orient $x $y]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set keep_out [expr {$band_depth + $macro_halo}]
lassign [macro_size lane0] store_width store_height
lassign [macro_size cal0] cal_width cal_height

# The engine memories stand in the north corners, a band below the north edge, and every other
# store in one column that keeps to the east band, with engine 1's memory at its head. The west
# and east edges face only supply pads beside the engine memories, and the north signal pads face
# no memory or halo.
set engine0_right [expr {$core_left + $store_width}]
set engine1_left [expr {$core_right - $store_width}]
set engine_y [expr {$core_top - $keep_out - $store_height}]
set store_x [expr {$core_right - $keep_out - $store_width}]

# trunk column
# The north signal pads are packed at the pad pitch around core_clk, and each pin, at its pad's
# centre, must lie inside the core. The trunk below core_clk keeps a halo from the engine
# memories and from the store column.
set north_pads [dict get $pad_edges north]
set north_signals [lsearch -all -not -regexp $north_pads "^([join [dict keys $supply_pad_masters] |])$"]
set pad_pitch [expr {$pad_width + $pad_min_gap}]
set anchor [lsearch -exact $north_pads $north_anchor]
set pins_low [expr {$core_left + ($anchor - [lindex $north_signals 0]) * $pad_pitch}]
set pins_high [expr {$core_right - ([lindex $north_signals end] - $anchor) * $pad_pitch}]
set half_trunk [expr {$trunk_width / 2.0}]
set trunk_low [expr {max($pins_low, $engine0_right + $macro_halo + $half_trunk)}]
set trunk_high [expr {min($pins_high, $engine1_left - $macro_halo - $half_trunk, $store_x - $macro_halo - $half_trunk)}]

# Pads are placed on whole microns, so the clock pad's centre is too.
set trunk_x [expr {round(($trunk_low + $trunk_high) / 2.0)}]
if {$trunk_x <= $trunk_low || $trunk_x >= $trunk_high} {
  error [format "no room for the trunk: core_clk must lie between x %.2f and %.2f" $trunk_low $trunk_high]
}
set trunk_left [expr {$engine0_right + $macro_halo}]
set trunk_right [expr {min($engine1_left, $store_x) - $macro_halo}]
puts [format "trunk column x %.2f to %.2f, centre %.2f, core_clk allowed from %.2f to %.2f" \
  $trunk_left $trunk_right $trunk_x $trunk_low $trunk_high]

# Memory rows, bottom to top: L2, L3 with CAL1, a back-to-back channel, L1, L0 with CAL0, OUTQ,
# and the engine memories a band below the north edge. The channel is two halos high, every band
# two halos and band_rows of cells for its memories' clock taps and trims, and the bands share the
# rest.
set least_height [expr {2 * $keep_out + 6 * $store_height + 2 * $macro_halo * (1 + [dict size $band_units]) \
  + $band_rows * [dict size $band_units]}]
set spare_height [expr {($core_top - $core_bottom) - $least_height}]
if {$spare_height < 0} {
  error [format "core is %.1f um short of the macro stack" [expr {-$spare_height}]]
}

# band heights from the cell area of the units in each band
set band_area {}
dict for {band units} $band_units {
  dict set band_area $band 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  dict for {band units} $band_units {
    foreach unit $units {
      if {[regexp -- "(^|\[^a-z0-9\])$unit\[^a-z0-9\]" [$inst getName]]} {
        dict set band_area $band [expr {[dict get $band_area $band] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
}
set total_area [tcl::mathop::+ {*}[dict values $band_area]]
dict for {band area} $band_area {
  set share [expr {$total_area > 0 ? $area / $total_area : 0.25}]
  set band_height($band) [expr {2 * $macro_halo + $band_rows + $spare_height * $share}]
  puts [format "band %-8s %.1f um (%.0f um2 of cells)" $band $band_height($band) $area]
}

set y [expr {$core_bottom + $keep_out}]
put_macro lane2 $store_x $y
set y [expr {$y + $store_height + $band_height(lanes23)}]
put_macro lane3 $store_x $y
put_macro cal1 [expr {$store_x - 2 * $macro_halo - $cal_width}] $y

# CAL1 stands west of the trunk's line, which is legal only below the trunk's end.
if {$y + $cal_height + $macro_halo > $core_middle} {
  error [format "CAL1 reaches %.1f um above the middle of the core into the trunk" \
    [expr {$y + $cal_height + $macro_halo - $core_middle}]]
}

set y [expr {$y + $store_height + 2 * $macro_halo}]
put_macro lane1 $store_x $y
set y [expr {$y + $store_height + $band_height(lanes01)}]
put_macro lane0 $store_x $y
put_macro cal0 [expr {$engine0_right - $cal_width}] $y

set y [expr {$y + $store_height + $band_height(output)}]
put_macro outq $store_x $y

put_macro engine0 $core_left $engine_y
put_macro engine1 $engine1_left $engine_y
