# Functional ECO on the released routed layout

source flow/backend.tcl

set start_db [setting_from_env ECO_START build/pnr/final.odb]
set edits_file [setting_from_env ECO_EDITS build/eco/diff/edits.tsv]
set leaf_fanout_limit 8
set placement_net_limit 30

# Options that only the router in use knows come from the tool files.
set eco_repair_options {}
set eco_hook_file [setting_from_env ECO_HOOKS ""]
if {$eco_hook_file ne ""} {
  source $eco_hook_file
}

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $start_db
read_modes
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $rc_file
set_mode func
propagate_clocks

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# start cells
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

global_route -start_incremental

# edit log
set log [open $report_dir/eco_edits.txt w]
proc note {args} {
  puts $::log [join $args \t]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Antenna diodes are not loads.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Each constant gets a tie cell of its own beside its load, as the released layout does.
set tie_count 0
proc tie_net {value} {
  set master [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value eq "1" ? "L_HI" : "L_LO"}]
  set name eco_tie_[incr ::tie_count]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [find_iterm $inst $pin] connect $net
  lappend ::new_insts $inst
  return $net
}

# The net that a reference of the edit list names. An unused output of a register gets a net.
set output_count 0
proc resolve {kind args} {
  switch -- $kind {
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "no net [lindex $args 0]"
      }
      return $net
    }
    leaf {
      lassign $args name pin
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_out_[incr ::output_count]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [escaped [lindex $args 0]]]
      }
      if {$bterm eq "NULL"} {
        error "no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
    const {
      return [tie_net [lindex $args 0]]
    }
  }
  error "unknown reference $kind $args"
}

set db [ord::get_db]
set new_insts {}
set new_registers {}
set lost_loads {}
set gained_loads {}
set removed {}
set shares {}
set clocks {}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::lost_loads [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::gained_loads [$net getName] 1
}

# edits
set records {}
set file [open $edits_file]
while {[gets $file line] >= 0} {
  lappend records [split $line \t]
}
close $file

foreach kind {remove register cell net connect endpoint share clock} {
  foreach record $records {
    set args [lassign $record record_kind]
    if {$record_kind ne $kind} {
      continue
    }
    switch -- $kind {
      remove {
        set inst [find_inst [lindex $args 0]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set lost_loads [[$iterm getNet] getName] 1
          }
        }
        lappend removed [$inst getName]
        note removed register [$inst getName]
        odb::dbInst_destroy $inst
      }
      register - cell {
        lassign $args name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master [escaped $name]]
        lappend new_insts $inst
        if {$kind eq "register"} {
          lappend new_registers $inst
          note new register [$inst getName] $master_name
        }
      }
      net {
        odb::dbNet_create $block [lindex $args 0]
      }
      connect {
        set rest [lassign $args name pin]
        set net [resolve {*}$rest]
        [find_iterm [find_inst $name] $pin] connect $net
        dict set gained_loads [$net getName] 1
      }
      endpoint {
        set rest [lassign $args name pin]
        set iterm [find_iterm [find_inst $name] $pin]
        set net [resolve {*}$rest]
        set old [$iterm getNet]
        reconnect $iterm $net
        note endpoint [$iterm getInst] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]
      }
      share {
        lappend shares $args
      }
      clock {
        lappend clocks $args
      }
    }
  }
}

# sweep
# Logic that lost its last load goes, back to the registers. Registers, pads, memories and the
# cells that the released flow keeps stay.
proc is_swept_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^sg13g2_(s?df|s?dl|s?lgcp)} [$master getName]]} {
    return 0
  }
  foreach pattern $::kept_cells {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

set swept {}
proc sweep {pending} {
  while {[llength $pending] > 0} {
    set pending [lassign $pending net_name]
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [load_count $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![is_swept_kind $inst] || ![is_dead $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [[$input getNet] getName]
          dict set ::lost_loads [[$input getNet] getName] 1
        }
      }
      lappend ::swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend ::swept [list [$inst getName] [[$inst getMaster] getName]]
          odb::dbInst_destroy $inst
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::lost_loads $net_name
      odb::dbNet_destroy $net
    }
  }
}
sweep [dict keys $lost_loads]
set logic_swept [llength $swept]

# Clock buffers that drive nothing go too, with the branch above them if that drives nothing
# else.
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_} [$inst getName]] && [is_swept_kind $inst] && [is_dead $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend pending [[$iterm getNet] getName]
        dict set lost_loads [[$iterm getNet] getName] 1
      }
    }
  }
}
sweep $pending
foreach item $swept {
  note swept {*}$item
}
set dead_clock_buffers [lrange $swept $logic_swept end]

# fanout of the nets that gained loads
# A copied gate reads a released register or gate where the patched netlist does, so a
# released net can pass the fanout limit of 8, and repair leaves the released driver as it is.
# The fewest loads that bring the net back within the limit move behind new buffers of eight
# loads at most, the new cells' pins first. Antenna diodes count as loads and stay in place.
set fanout_buffer_count 0
proc split_fanout {net} {
  set loads {}
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
      if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
  }
  if {$count <= $::leaf_fanout_limit} {
    return
  }
  set new {}
  set old {}
  foreach iterm $loads {
    if {[dict exists $::start_insts [[$iterm getInst] getName]]} {
      lappend old $iterm
    } else {
      lappend new $iterm
    }
  }
  set moved 0
  while {$count - $moved + ($moved + $::leaf_fanout_limit - 1) / $::leaf_fanout_limit > $::leaf_fanout_limit} {
    incr moved
  }
  set moving [lrange [concat $new $old] 0 [expr {$moved - 1}]]
  set master [$::db findMaster sg13g2_buf_2]
  for {set first 0} {$first < $moved} {incr first $::leaf_fanout_limit} {
    set name eco_fanout_[incr ::fanout_buffer_count]
    set buffer [odb::dbInst_create $::block $master $name]
    set branch [odb::dbNet_create $::block ${name}_net]
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer X] connect $branch
    foreach iterm [lrange $moving $first [expr {$first + $::leaf_fanout_limit - 1}]] {
      reconnect $iterm $branch
    }
    lappend ::new_insts $buffer
    note fanout [$net getName] $name [llength [$branch getITerms]]
  }
}
foreach name [dict keys $gained_loads] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    split_fanout $net
  }
}

puts "edits: [llength $new_insts] cells added, [llength $new_registers] of them registers,\
  $fanout_buffer_count fanout buffers, [llength $swept] swept, [llength $dead_clock_buffers] clock buffers without load removed"
save_stage edit

# start locations
# A new cell starts at the centroid of the placed pins on its nets, and cells that see only new
# cells wait for their neighbours. Nets of many pins are left out, since their centroid says
# little about where the cell belongs.
proc centroid {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::placement_net_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      set box [$neighbour getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_new {insts} {
  set waiting $insts
  while {[llength $waiting] > 0} {
    set still {}
    set placed 0
    foreach inst $waiting {
      set location [centroid $inst]
      if {$location eq ""} {
        lappend still $inst
        continue
      }
      set master [$inst getMaster]
      $inst setOrient R0
      $inst setLocation [expr {[lindex $location 0] - [$master getWidth] / 2}] [expr {[lindex $location 1] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr placed
    }
    if {$placed == 0} {
      error "[llength $still] new cells have no placed neighbour, the first [[lindex $still 0] getName]"
    }
    set waiting $still
  }
}
place_new $new_insts

proc distance {inst net} {
  set box [$inst getBBox]
  set best ""
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set d [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The nets of released registers that a new register's pin joins, nearest first, with the
# number of loads on each.
proc sibling_nets {inst pin siblings} {
  set found {}
  foreach name $siblings {
    set iterm [find_iterm [find_inst $name] $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $found [$net getName]]} {
      dict set found [$net getName] [list [distance $inst $net] [load_count $net] $net]
    }
  }
  return [lsort -real -index 0 [dict values $found]]
}

# shared pins of new registers
foreach share $shares {
  set siblings [lassign $share name pin]
  set inst [find_inst $name]
  set choice ""
  foreach candidate [sibling_nets $inst $pin $siblings] {
    lassign $candidate d loads net
    if {$loads < $leaf_fanout_limit} {
      set choice $net
      break
    }
  }
  if {$choice eq ""} {
    error "no net of the released registers that $name/$pin can join has room"
  }
  reconnect [find_iterm $inst $pin] $choice
  note shared [$inst getName] $pin [$choice getName] [load_count $choice]
}

# clocks of new registers
# A new register joins the nearest leaf net of its own clock branch that has fewer than eight
# loads, or else a new leaf buffer beside it, fed from the branch net above the nearest leaf.
set clock_buffer_count 0
foreach clock $clocks {
  set siblings [lassign $clock name]
  set inst [find_inst $name]
  set candidates [sibling_nets $inst CLK $siblings]
  set choice ""
  foreach candidate $candidates {
    lassign $candidate d loads net
    if {$loads < $leaf_fanout_limit} {
      set choice $net
      break
    }
  }
  if {$choice ne ""} {
    reconnect [find_iterm $inst CLK] $choice
    note clock [$inst getName] "leaf net" [$choice getName] [load_count $choice]
    continue
  }
  set leaf [lindex $candidates 0 2]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    error "leaf net [$leaf getName] has no driver"
  }
  set leaf_buffer [$driver getInst]
  set parent [[find_iterm $leaf_buffer A] getNet]
  set name eco_clkbuf_[incr clock_buffer_count]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block eco_clknet_$clock_buffer_count]
  $net setSigType CLOCK
  [find_iterm $buffer A] connect $parent
  [find_iterm $buffer X] connect $net
  reconnect [find_iterm $inst CLK] $net
  lappend new_insts $buffer
  place_new [list $buffer]
  note clock [$inst getName] "new leaf buffer" $name [$leaf_buffer getName] [$parent getName] [load_count $parent]
}

# legal placement
# Every start cell is locked, so the placer moves only the new cells. Centroids alone left
# chains of new cells stacked where the released rows are full, and legalizing them moved 236
# cells by up to 277 um, so an incremental global placement first spreads the new cells into
# the free sites around their nets.
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name] && [dict get $::start_insts $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start_cells LOCKED
global_placement -incremental -density 0.75 -skip_io
detailed_placement
check_placement -verbose
save_stage place

# repair
# Only the new cells and nets, and released nets that gained loads, may change. The start cells
# stay locked, and every other released cell and net is kept.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![dict exists $gained_loads $name]} {
    $net setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.1 -skip_last_gasp {*}$eco_repair_options
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
report_groups repair
save_stage repair

# routes of the changed nets
# Every net with a pin on a cell that was not in the start layout, and every net that lost or
# gained a pin, loses its wire and is routed again.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [concat [dict keys $lost_loads] [dict keys $gained_loads]] {
  dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
note rerouted [dict size $touched] "nets, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
save_stage groute

# fill cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
  set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
}
set detailed_seconds [expr {[clock seconds] - $start}]
lock_start_cells PLACED
save_stage routed
close $log

if {![file exists $report_dir/route_drc.rpt]} {
  error "the router wrote no violation report"
}
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]]
set added 0
set removed_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
dict for {name status} $start_insts {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    incr removed_count
  }
}
set report [open $report_dir/eco.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed_count"
puts $report "registers_added [llength $new_registers]"
puts $report "registers_removed [llength $removed]"
puts $report "clock_buffers_added $clock_buffer_count"
puts $report "fanout_buffers_added $fanout_buffer_count"
puts $report "nets_rerouted [dict size $touched]"
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "detailed_route_seconds $detailed_seconds"
close $report
puts [exec cat $report_dir/eco.txt]
