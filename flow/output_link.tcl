# Output link cells beside the east pads

set block [ord::get_db_block]

proc driving_cell {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  error "net [expr {$net eq "NULL" ? "NULL" : [$net getName]}] has no driver"
}

proc net_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register behind a net, through repeaters
proc register_behind {net what} {
  set inst [driving_cell $net]
  while {![[$inst getMaster] isSequential]} {
    if {![regexp -- $::repeater_pattern [[$inst getMaster] getName]]} {
      error "$what is driven by [$inst getName], not by a register"
    }
    set inst [driving_cell [net_of $inst Input]]
  }
  return $inst
}

# cells of the divided clock, up to its registers and pads
proc clock_network {source} {
  set cells {}
  set nets [list [net_of $source Output]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isPad] || [$master isSequential] || $inst in $cells} {
        continue
      }
      lappend cells $inst
      if {[net_of $inst Output] ne "NULL"} {
        lappend nets [net_of $inst Output]
      }
    }
    if {[llength $cells] > 8} {
      error "the divided clock reaches more logic than a mux and its buffers"
    }
  }
  return $cells
}

proc pin_height {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# one cell to a row at the east core edge, nearest rows first
proc place_at_east_edge {cells height} {
  set block [ord::get_db_block]
  set gap [dbu $::output_cell_gap]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == [[$block getCoreArea] xMax]} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $height)}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  foreach inst $cells {
    set rows [lassign $rows entry]
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMax] - [[$inst getMaster] getWidth] - $gap}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    puts [format "output link %-45s %-18s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns [$box yMin]]]
  }
}

# output registers beside their pads
foreach port $output_data_ports {
  set pad [signal_pad $port]
  set c2p [$pad findITerm c2p]
  place_at_east_edge [list [register_behind [$c2p getNet] $port]] [pin_height $c2p]
}

# forwarded clock flop
# The walk goes back from the out_clk pad through repeaters and the data inputs of clock muxes,
# never a select. The branch that the test mode selects ends at the core clock pad, so exactly
# one register must remain, with the cells between it and the pad.
proc forwarded_clock_path {net} {
  set inst [driving_cell $net]
  set master [$inst getMaster]
  if {[$master isPad]} {
    return {}
  }
  if {[$master isSequential]} {
    return [list $inst {}]
  }
  if {[regexp -- $::repeater_pattern [$master getName]]} {
    set inputs [list [net_of $inst Input]]
  } elseif {[string match sg13g2_mux* [$master getName]]} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^S[0-9]*$} [[$iterm getMTerm] getName]]} {
        lappend inputs [$iterm getNet]
      }
    }
  } else {
    error "the forwarded clock passes [$inst getName], which is neither a repeater nor a clock mux"
  }
  set found {}
  foreach input $inputs {
    set branch [forwarded_clock_path $input]
    if {[llength $branch] > 0} {
      if {[llength $found] > 0} {
        error "the forwarded clock reaches more than one register through [$inst getName]"
      }
      set found [list [lindex $branch 0] [concat [list $inst] [lindex $branch 1]]]
    }
  }
  return $found
}

# The clock inverter and any buffers that serve the forwarded clock flop alone go with it.
proc private_clock_cells {register} {
  set cells {}
  set net [[$register findITerm CLK] getNet]
  while {[llength [$net getITerms]] == 2} {
    set inst [driving_cell $net]
    if {![regexp -- $::repeater_pattern [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [net_of $inst Input]
  }
  return $cells
}

set clock_pad [signal_pad $forwarded_clock_port]
lassign [forwarded_clock_path [[$clock_pad findITerm c2p] getNet]] forwarded_flop forwarded_cells
if {$forwarded_flop eq ""} {
  error "no register drives the $forwarded_clock_port pad"
}
set forwarded_clock_inverters [private_clock_cells $forwarded_flop]

# divider and its network
set source_pin [get_property [get_clocks [lindex $forwarded_clocks 0]] sources]
set source [$block findInst [get_full_name [get_cells -of_objects $source_pin]]]
set divider [register_behind [net_of $source Input] [$source getName]]
set clock_cells [clock_network $source]

# The registers' clock inverter from synthesis is the smallest one, yet it drives six clock pins
# spread over the length of the pad group. Repair never sizes clock cells, so it is sized here,
# and so is any repeater between the forwarded clock flop and its pad.
foreach inst [concat $clock_cells $forwarded_cells] {
  set master [[$inst getMaster] getName]
  if {[regexp -- $repeater_pattern $master]} {
    replace_cell [$inst getName] [regsub {_[0-9]+$} $master _$forwarded_clock_drive]
  }
}

# The forwarded clock's mux takes the row nearest the pad's pin and the two flops the rows on
# either side of it, so that the half-cycle path between the flops stays short.
set link_cells [concat $forwarded_cells [list $forwarded_flop $divider] $forwarded_clock_inverters \
  [list $source] $clock_cells]
place_at_east_edge $link_cells [pin_height [$clock_pad findITerm c2p]]
