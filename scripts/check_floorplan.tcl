# Holds the placed layout and the layout settings to the floorplan and scan targets

source flow/stage.tcl

set def_file [setting_from_env CHECK_DEF $layout_dir/placed.def]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {item faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $item: $detail"
    return
  }
  incr ::failures
  puts "FAIL $item: $detail"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [box_um [$object getBBox]]
}

proc overlaps_any {box boxes} {
  foreach other $boxes {
    if {[overlap $box $other]} {
      return 1
    }
  }
  return 0
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set distances [list \
    west [expr {$x0 - $::die_left}] east [expr {$::die_right - $x1}] \
    south [expr {$y0 - $::die_bottom}] north [expr {$::die_top - $y1}]]
  set nearest ""
  dict for {edge distance} $distances {
    if {$nearest eq "" || $distance < [dict get $distances $nearest]} {
      set nearest $edge
    }
  }
  return $nearest
}

set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  }
}

# A case file changes the design before the checks, to show that they catch that fault.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# die and core
set faults {}
if {abs(($die_right - $die_left) - ($die_top - $die_bottom)) > 0.001} {
  lappend faults "die is [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}] um"
}
if {$core_left < $die_left || $core_right > $die_right || $core_bottom < $die_bottom || $core_top > $die_top} {
  lappend faults "core reaches outside the die"
}
result die $faults [format "%.2f x %.2f um, core %.2f x %.2f um" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Utilization is judged on the floorplan's DEF, whose cells are the netlist's with scan flops in.
# Placement resizes and adds cells, so on a placed DEF the figure is only shown.
set cell_area 0.0
set placed_cells 0
foreach inst $cells {
  lassign [box_of $inst] x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set macro_area 0.0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$placed_cells == 0} {
  set faults {}
  if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    lappend faults [format "%.4f is outside %.3f +- %.3f" $utilization $core_utilization $utilization_tolerance]
  }
  result utilization $faults [format "%.2f %% at the floorplan, target %.1f %% +- %.1f" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  puts [format "NOTE utilization: %.2f %% after placement, judged on the floorplan's DEF" [expr {100 * $utilization}]]
}

# pad sides
set faults {}
set pad_edge {}
dict for {edge names} $pad_edges {
  foreach name $names {
    if {[dict exists $supply_pad_masters $name]} {
      set master [dict get $supply_pad_masters $name]
      set suffix [dict get $edge_suffix $edge]
      set found [lsearch -all -inline -regexp [lmap inst [instances_of $master] {$inst getName}] "${name}_${suffix}$"]
      if {[llength $found] != 1} {
        lappend faults "$edge: [llength $found] $name pads"
        continue
      }
      set pad [$block findInst [lindex $found 0]]
    } elseif {[catch {signal_pad $name} pad]} {
      lappend faults "$edge: $pad"
      continue
    }
    set actual [edge_of [box_of $pad]]
    if {$actual ne $edge} {
      lappend faults "[$pad getName] ($name) is on the $actual edge, not $edge"
    }
    dict set pad_edge [$pad getName] $edge
  }
}
foreach inst $pads {
  if {![dict exists $pad_edge [$inst getName]]} {
    lappend faults "[$inst getName] is not in the pad list"
  }
}
result pad_sides $faults "[llength $pads] pads"

# Supply pads never abut another pad: an I/O filler stands between them.
set faults {}
set fillers [lmap inst [instances_of $io_fillers] {box_of $inst}]
foreach inst $pads {
  if {[[$inst getMaster] getName] ni [dict values $supply_pad_masters]} {
    continue
  }
  set box [box_of $inst]
  foreach other $pads {
    if {$other eq $inst} {
      continue
    }
    if {[overlap [grow $box 0.5] [box_of $other]]} {
      lappend faults "[$inst getName] abuts [$other getName]"
    }
  }
  if {![overlaps_any [grow $box 0.5] $fillers]} {
    lappend faults "[$inst getName] has no filler beside it"
  }
}
result pad_fillers $faults "no supply pad abuts another pad"

# bond pads in front of every pad cell
set faults {}
set bondpads [lmap inst [instances_of $bondpad_master] {box_of $inst}]
foreach inst $pads {
  set touching [lsearch -all -exact [lmap bond $bondpads {overlap [grow [box_of $inst] 0.5] $bond}] 1]
  if {[llength $touching] != 1} {
    lappend faults "[$inst getName] has [llength $touching] bond pads"
  }
}
result bond_pads $faults "[llength $bondpads] bond pads"

# Bands free of macros in front of the signal pads of the west, south and east edges.
set faults {}
foreach edge {west south east} {
  set low ""
  set high ""
  foreach name [dict get $pad_edges $edge] {
    if {[dict exists $supply_pad_masters $name] || [catch {signal_pad $name} pad]} {
      continue
    }
    lassign [box_of $pad] x0 y0 x1 y1
    set span [expr {$edge eq "south" ? [list $x0 $x1] : [list $y0 $y1]}]
    set low [expr {$low eq "" ? [lindex $span 0] : min($low, [lindex $span 0])}]
    set high [expr {$high eq "" ? [lindex $span 1] : max($high, [lindex $span 1])}]
  }
  switch $edge {
    west {set band [list $core_left $low [expr {$core_left + $band_depth}] $high]}
    east {set band [list [expr {$core_right - $band_depth}] $low $core_right $high]}
    south {set band [list $low $core_bottom $high [expr {$core_bottom + $band_depth}]]}
  }
  foreach inst $macros {
    if {[overlap $band [box_of $inst]]} {
      lappend faults "[$inst getName] lies in the $edge band [lmap v $band {format %.1f $v}]"
    }
  }
}
result bands $faults "$band_depth um along the signal pads of the west, south and east edges"

# A signal pad faces a macro when the core-side pin of the pad, carried straight across to the
# core edge, meets the body or halo of a macro that stands less than band_depth from that edge.
set faults {}
set checked 0
foreach inst $pads {
  if {[[$inst getMaster] getName] in [dict values $supply_pad_masters]} {
    continue
  }
  set edge [edge_of [box_of $inst]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    incr checked
    lassign [box_of $iterm] pin_x0 pin_y0 pin_x1 pin_y1
    set pin_span [expr {$edge in {north south} ? [list $pin_x0 $pin_x1] : [list $pin_y0 $pin_y1]}]
    foreach macro $macros {
      lassign [grow [box_of $macro] $macro_halo] x0 y0 x1 y1
      switch $edge {
        west {set depth [expr {$x0 - $core_left}]}
        east {set depth [expr {$core_right - $x1}]}
        south {set depth [expr {$y0 - $core_bottom}]}
        north {set depth [expr {$core_top - $y1}]}
      }
      lassign [expr {$edge in {north south} ? [list $x0 $x1] : [list $y0 $y1]}] low high
      if {$depth < $band_depth && [lindex $pin_span 0] < $high && $low < [lindex $pin_span 1]} {
        lappend faults [format "%s (%s) pin at %.2f to %.2f on the %s edge faces %s (%.2f to %.2f, %.2f um in)" \
          [$inst getName] [$net getName] {*}$pin_span $edge [$macro getName] $low $high $depth]
      }
    }
  }
}
result pad_pins $faults [format "%d signal pad pins face no macro or halo within %.0f um of their core edge" \
  $checked $band_depth]

# macros
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set roles [dict keys [dict filter $macro_patterns script {role pattern} {regexp -- $pattern $name}]]
  if {[llength $roles] != 1} {
    lappend faults "$name matches [llength $roles] floorplan roles"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name is turned [$inst getOrient]"
  } elseif {[llength $roles] == 1 && [$inst getOrient] ne [dict get $macro_orientations [lindex $roles 0]]} {
    lappend faults "$name is [$inst getOrient], so its pins face away from its logic band"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
    lappend faults "$name reaches outside the core"
  }
  foreach value [list $x0 $y0] {
    if {abs($value / 0.005 - round($value / 0.005)) > 1e-6} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
}
result macros $faults "[llength $macros] macros, R0 or MX with pins toward their logic, fixed inside the core"

# Halos: macros stand two halos apart, and no cell lies within a halo.
set faults {}
foreach inst $macros {
  set halo_box [grow [box_of $inst] $macro_halo]
  foreach other $macros {
    if {$other ne $inst && [$inst getName] < [$other getName] && [overlap [grow [box_of $inst] [expr {2 * $macro_halo - 0.01}]] [box_of $other]]} {
      lappend faults "[$inst getName] and [$other getName] are closer than [expr {2 * $macro_halo}] um"
    }
  }
  foreach cell $cells {
    if {[overlap $halo_box [box_of $cell]]} {
      lappend faults "[$cell getName] lies in the halo of [$inst getName]"
    }
  }
}
result halos $faults "$macro_halo um around every macro"

# Clock trunk: below the core_clk pad, from the core's north edge down to its middle, a column
# at least trunk_width wide is free of every memory and its halo.
set faults {}
lassign [box_of [signal_pad core_clk]] pad_left pad_bottom pad_right
set trunk_x [expr {($pad_left + $pad_right) / 2.0}]
set trunk_bottom [expr {($core_bottom + $core_top) / 2.0}]
set free_left $core_left
set free_right $core_right
foreach inst $macros {
  lassign [grow [box_of $inst] $macro_halo] x0 y0 x1 y1
  if {$y1 <= $trunk_bottom || $y0 >= $core_top} {
    continue
  }
  if {$x1 <= $trunk_x} {
    set free_left [expr {max($free_left, $x1)}]
  } elseif {$x0 >= $trunk_x} {
    set free_right [expr {min($free_right, $x0)}]
  } else {
    lappend faults [format "%s or its halo (x %.2f to %.2f, y %.2f to %.2f) stands across the trunk" \
      [$inst getName] $x0 $x1 $y0 $y1]
  }
}
if {[llength $faults] > 0} {
  set column "crossed by [llength $faults] macro(s)"
} else {
  set column [format "free of macros and halos from x %.2f to %.2f" $free_left $free_right]
  if {$free_right - $free_left < $trunk_width} {
    lappend faults [format "the column is narrower than %.1f um" $trunk_width]
  }
}
result clock_trunk $faults [format "x %.2f from y %.2f down to %.2f, %s" $trunk_x $core_top $trunk_bottom $column]

# routing layers of the flow
set faults {}
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
      lappend faults "$kind layer $name is outside Metal1 to Metal5"
    }
  }
}
result routing_layers $faults "signals on [join $signal_layers -], clocks on [join $clock_layers -]"

# Scan swap: no plain flop remains, and every scan enable comes from the scan_en pad through
# buffers and an even number of inverters.
set faults {}
foreach inst [instances_of [dict keys $scan_twins]] {
  lappend faults "[$inst getName] is a plain [[$inst getMaster] getName]"
}
set scan_pad [signal_pad $scan_enable_port]
set inversions {}

proc inversions_from_pad {net} {
  if {[dict exists $::inversions [$net getName]]} {
    return [dict get $::inversions [$net getName]]
  }
  set count -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {$driver eq $::scan_pad} {
      set count 0
    } elseif {[regexp -- $::repeater_pattern $master -> kind]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        set count [inversions_from_pad $input]
        if {$count >= 0 && $kind eq "inv"} {
          set count [expr {1 - $count}]
        }
      }
    }
  }
  dict set ::inversions [$net getName] $count
  return $count
}

# A spare flop stays out of the chains, with its scan enable on a tielo cell of its own group.
set scan_flops {}
set spare_flops 0
foreach inst [instances_of [dict values $scan_twins]] {
  set net [[$inst findITerm SCE] getNet]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend faults "[$inst getName] is a spare flop without a tied scan enable"
    }
    continue
  }
  lappend scan_flops $inst
  if {$net eq "NULL" || [inversions_from_pad $net] != 0} {
    lappend faults "[$inst getName] has its scan enable off the $scan_enable_port tree"
  }
}
result scan_swap $faults "[llength $scan_flops] scan flops on the $scan_enable_port tree, $spare_flops spare flops tied off"

puts "floorplan check of $def_file: $failures failed"
exit [expr {$failures > 0}]
