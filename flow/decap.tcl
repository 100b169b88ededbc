# Decap cells in the free sites, by region, sourced in the routing session before fill

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set decap_masters [lmap name [dict keys $decap_capacitance] {$db findMaster $name}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# occupied spans of every row, by its height in the core
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Fills the free runs of each row inside the boxes with the mix of masters that gives the most
# capacitance, and returns the count of each master.
proc place_decaps {step boxes} {
  global block taken site_width decap_masters decap_capacitance
  set count 0
  set placed {}
  foreach master $decap_masters {
    dict set placed [$master getName] 0
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$row_y < $y0 || [$row_box yMax] > $y1} {
        continue
      }
      set left [expr {max($x0, $row_x)}]
      set right [expr {min($x1, [$row_box xMax])}]
      if {$left >= $right} {
        continue
      }

      # free runs between the occupied spans, on the site grid
      set spans [lsort -integer -index 0 [expr {[info exists taken($row_y)] ? $taken($row_y) : {}}]]
      set runs {}
      set start $left
      foreach span $spans {
        lassign $span span_left span_right
        if {$span_right <= $start} {
          continue
        }
        if {$span_left >= $right} {
          break
        }
        if {$span_left > $start} {
          lappend runs [list $start $span_left]
        }
        set start [expr {max($start, $span_right)}]
      }
      if {$start < $right} {
        lappend runs [list $start $right]
      }

      foreach run $runs {
        lassign $run run_left run_right
        set first [expr {($run_left - $row_x + $site_width - 1) / $site_width}]
        set sites [expr {($run_right - $row_x) / $site_width - $first}]
        set x [expr {$row_x + $first * $site_width}]
        foreach master [decap_mix $sites] {
          set name [$master getName]
          set inst [odb::dbInst_create $block $master decap_${step}_[incr count]]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus PLACED
          lappend taken($row_y) [list $x [expr {$x + [$master getWidth]}]]
          incr x [$master getWidth]
          dict incr placed $name
        }
      }
    }
  }
  return $placed
}

# masters for a run of free sites, most capacitance first
proc decap_mix {sites} {
  global decap_masters decap_capacitance site_width
  lassign $decap_masters large small
  set large_sites [expr {[$large getWidth] / $site_width}]
  set small_sites [expr {[$small getWidth] / $site_width}]
  set best {}
  set best_capacitance 0.0
  for {set smalls 0} {$smalls * $small_sites <= $sites} {incr smalls} {
    set larges [expr {($sites - $smalls * $small_sites) / $large_sites}]
    set capacitance [expr {$larges * [dict get $decap_capacitance [$large getName]] \
      + $smalls * [dict get $decap_capacitance [$small getName]]}]
    if {$capacitance > $best_capacitance} {
      set best_capacitance $capacitance
      set best [concat [lrepeat $larges $large] [lrepeat $smalls $small]]
    }
  }
  return $best
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  set margin [dbu $margin]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SRAM pin edges
# The pin edge is the side of the macro on which its signal pins lie.
set halo [dbu $macro_halo]
set depth [dbu $decap_edge_depth]
set edge_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_y [expr {$pin_y + $y}]
        incr pins
      }
    }
  }
  if {$pins > 0 && $pin_y / $pins < ($y0 + $y1) / 2} {
    lappend edge_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo - $depth}] [expr {$x1 + $halo}] [expr {$y0 - $halo}]]
  } else {
    lappend edge_boxes [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo + $depth}]]
  }
}
set steps [list memory_edges [place_decaps edge $edge_boxes]]

# clock trunk and its first tree buffers
set trunk_buffers [lmap inst [$block getInsts] {expr {[string match clock_trunk* [$inst getName]] ? $inst : [continue]}}]
if {[llength $trunk_buffers] == 0} {
  error "decaps: no clock trunk buffers"
}
set trunk_inputs [lmap inst $trunk_buffers {[[$inst findITerm A] getNet] getName}]
set trunk_boxes {}
foreach inst $trunk_buffers {
  lappend trunk_boxes [grown [box_of $inst] $decap_trunk_margin]
  set net [[$inst findITerm X] getNet]
  if {[$net getName] in $trunk_inputs} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend trunk_boxes [grown [box_of $load] $decap_trunk_margin]
    }
  }
}
lassign [box_of [lindex $trunk_buffers 0]] trunk_left - trunk_right
set trunk_x [expr {($trunk_left + $trunk_right) / 2}]
set trunk_bottom [tcl::mathfunc::min {*}[lmap box $trunk_boxes {lindex $box 1}]]
set column_half [dbu [expr {$trunk_width / 2 + $decap_trunk_margin}]]
lappend trunk_boxes [list [expr {$trunk_x - $column_half}] $trunk_bottom [expr {$trunk_x + $column_half}] [$core yMax]]
lappend steps clock_trunk [place_decaps trunk $trunk_boxes]

# engine band, between the engine memory's halo and the output queue's
set band_edges {}
foreach key {engine0 outq} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp [dict get $macro_patterns $key] [$inst getName]]} {
      dict set band_edges $key [box_of $inst]
    }
  }
}
if {[dict size $band_edges] != 2} {
  error "decaps: engine band memories not found"
}
set band_box [list [$core xMin] [expr {[lindex [dict get $band_edges outq] 3] + $halo}] \
  [$core xMax] [expr {[lindex [dict get $band_edges engine0] 1] - $halo}]]
lappend steps engine_band [place_decaps engine [list $band_box]]

# every other gap
lappend steps remaining_gaps [place_decaps gap [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
global_connect

# counts and capacitance, per step and per rail
set report [open $report_dir/decap.txt w]
puts $report [format "%-16s %8s %8s %12s" step decap_8 decap_4 capacitance_pf]
set total_count 0
set total_capacitance 0.0
foreach {step placed} $steps {
  set capacitance 0.0
  dict for {name count} $placed {
    set capacitance [expr {$capacitance + $count * [dict get $decap_capacitance $name]}]
    incr total_count $count
  }
  set total_capacitance [expr {$total_capacitance + $capacitance}]
  puts $report [format "%-16s %8d %8d %12.1f" $step [dict get $placed sg13g2_decap_8] [dict get $placed sg13g2_decap_4] \
    [expr {$capacitance / 1000.0}]]
}

# Each rail's figure counts the decaps whose supply pin is on that net after the connection.
foreach rail {VDD VSS} {
  set capacitance 0.0
  foreach iterm [[$block findNet $rail] getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[dict exists $decap_capacitance $name]} {
      set capacitance [expr {$capacitance + [dict get $decap_capacitance $name]}]
    }
  }
  puts $report [format "rail %-11s %8s %8s %12.1f" $rail "" "" [expr {$capacitance / 1000.0}]]
}
puts $report [format "decap_cells %d" $total_count]
puts $report [format "decap_capacitance_pf %.1f" [expr {$total_capacitance / 1000.0}]]
close $report
puts [exec cat $report_dir/decap.txt]
