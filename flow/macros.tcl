# Macro placement from the data flow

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
foreach role {outq lane0 lane1 lane2 lane3 cal0 cal1 engine0} {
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
set keep_out [expr {$band_depth + $macro_halo}]
lassign [macro_size lane0] store_width store_height
lassign [macro_size cal0] cal_width cal_height

# Memory rows, bottom to top: L2 and L3 with CAL1, a back-to-back channel, L1 and L0 with CAL0,
# then OUTQ, and the engine memory against the north edge. Each pair faces its logic band.
# The channel and every band are at least two halos high, and the bands share the rest.
set least_height [expr {$keep_out + 6 * $store_height + 2 * $macro_halo * (1 + [dict size $band_units])}]
set spare_height [expr {($core_top - $core_bottom) - $least_height}]
if {$spare_height < 0} {
  error [format "core is %.1f um short of the macro stack" [expr {-$spare_height}]]
}

# trunk column
# The core clock comes down from its pad to the middle of the core in a column that no memory
# or halo reaches. The west and east memory columns overlap, so no column is free over the
# whole height. This one runs through the upper half, east of the west column, which takes OUTQ
# as well, and west of CAL0, which stands against the east band. The north pads are centred on it.
set right_column [expr {$core_right - $keep_out - $store_width}]
set left_column [expr {$core_left + $keep_out}]
set cal0_x [expr {$core_right - $keep_out - $cal_width}]
set trunk_left [expr {$left_column + $store_width + $macro_halo}]
set trunk_right [expr {$cal0_x - $macro_halo}]
set trunk_x [expr {($trunk_left + $trunk_right) / 2.0}]
if {$trunk_right - $trunk_left < $trunk_width} {
  error [format "trunk column of %.1f um between L0 and CAL0 is narrower than %.1f um" \
    [expr {$trunk_right - $trunk_left}] $trunk_width]
}
puts [format "trunk column x %.2f to %.2f, centre %.2f" $trunk_left $trunk_right $trunk_x]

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
  set band_height($band) [expr {2 * $macro_halo + $spare_height * $share}]
  puts [format "band %-8s %.1f um (%.0f um2 of cells)" $band $band_height($band) $area]
}

set y [expr {$core_bottom + $keep_out}]
put_macro lane2 $right_column $y
set y [expr {$y + $store_height + $band_height(lanes23)}]
put_macro lane3 $right_column $y
put_macro cal1 [expr {$right_column - 2 * $macro_halo - $cal_width}] $y

set y [expr {$y + $store_height + 2 * $macro_halo}]
put_macro lane1 $left_column $y
set y [expr {$y + $store_height + $band_height(lanes01)}]
put_macro lane0 $left_column $y
put_macro cal0 $cal0_x $y

set y [expr {$y + $store_height + $band_height(output)}]
put_macro outq $left_column $y

put_macro engine0 $core_left [expr {$core_top - $store_height}]
if {[dict exists $macros engine1]} {
  put_macro engine1 [expr {$core_right - $store_width}] [expr {$core_top - $store_height}]
}
