# Pad ring

set db [ord::get_db]
set block [ord::get_db_block]

# pad instances by query
proc supply_pad {kind edge} {
  set master [dict get $::supply_pad_masters $kind]
  set suffix [dict get $::edge_suffix $edge]
  set found [lsearch -all -inline -regexp [lmap inst [instances_of $master] {$inst getName}] "${kind}_${suffix}$"]
  if {[llength $found] != 1} {
    error "expected one $master pad for $kind on the $edge edge, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc edge_pads {edge} {
  set pads {}
  foreach name [dict get $::pad_edges $edge] {
    if {[dict exists $::supply_pad_masters $name]} {
      lappend pads [supply_pad $name $edge]
    } else {
      lappend pads [signal_pad $name]
    }
  }
  return $pads
}

# ring rows
make_fake_io_site -name ioCornerSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site $pad_site -vertical_site $pad_site -corner_site ioCornerSite \
  -offset $ring_offset

# Pads on west, south and east are spread evenly along their row. The north pads sit at the
# smallest pitch around the clock pad, which stands over the trunk column of the macro placement.
set row_start [expr {$ring_offset + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]
set row_names {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
dict for {edge row} $row_names {
  set pads [edge_pads $edge]
  if {$edge eq "north"} {
    set pitch [expr {$pad_width + $pad_min_gap}]
    set anchor [lsearch -exact [dict get $pad_edges north] $north_anchor]
    set first_centre [expr {$trunk_x - $anchor * $pitch}]
  } else {
    set pitch [expr {$row_length / [llength $pads]}]
    set first_centre [expr {$row_start + $pitch / 2.0}]
  }
  if {$pitch < $pad_width + $pad_min_gap} {
    error "$edge edge: pad pitch [format %.1f $pitch] um is below [expr {$pad_width + $pad_min_gap}] um"
  }
  set index 0
  foreach pad $pads {
    set location [expr {round($first_centre + $index * $pitch - $pad_width / 2.0)}]
    place_pad -row $row -location $location [$pad getName]
    incr index
  }
}

place_corners $pad_corner_master
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Supplies are joined before the ring is connected by abutment, so that the ring's supply
# segments take the chip's net names.
dict for {net patterns} $supply_pins {
  set kind [expr {[string match *SS $net] ? "-ground" : "-power"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}
global_connect
connect_by_abutment

# bond pads over the pad cells' outer edge, which also carry the chip's ports
set pad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $bondpad_master -offset [list [expr {($pad_width - $bondpad_size) / 2.0}] [expr {-$bondpad_size}]] {*}$pad_cells

# Signal ports move from the bond pad's TopMetal2 to its Metal5, so that no signal pin stands above
# the top signal layer. The bond pad carries the whole metal stack, so the port stays on it.
set port_layer [[$db getTech] findLayer $signal_port_layer]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
remove_io_rows
