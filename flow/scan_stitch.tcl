# Scan chain stitching by location, sourced in the placement session after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set scan_flop_masters [dict values $scan_twins]
set started [clock milliseconds]

# chain ends
set scan_in_ports {lnk0_data[0] lnk0_data[1] lnk0_data[2] lnk0_data[3] lnk0_data[4] lnk1_data[0]}
set scan_out_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]}
set scan_tail_format u_core.u_scan_tail_%d
set chain_count [llength $scan_in_ports]

proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [expr {[lsearch -exact $::scan_flop_masters [[$inst getMaster] getName]] >= 0}]
}

proc scan_q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# The domain of a flop is the clock mux or pad that its clock pin reaches through buffers,
# inverters and clock gates. An odd count of inverters makes it a falling-edge flop.
set clock_roots [dict create]

proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root [list [$net getName] $inverted]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(s?lgcp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [list [$inst getName] $inverted]
      break
    }
  }
  dict set ::clock_roots $start $root
  return $root
}

# scan tails and output registers
# The output register of each chain takes the tail in shift mode on the falling edge, so it
# trails the last flop by half a cycle and stays out of the chain.
set tails {}
set output_registers {}
foreach port $scan_out_ports {
  set chain [llength $tails]
  set tail [$block findInst [format $scan_tail_format $chain]]
  if {$tail eq "NULL"} {
    error "scan tail [format $scan_tail_format $chain] is gone, so it was not kept through global placement"
  }
  lappend tails $tail

  set net [[[signal_pad $port] findITerm c2p] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[is_scan_flop $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  lappend output_registers $inst
}

# forwarded clock flop
# The flop behind the out_clk pad drives the forwarded clock through its mux, and in test mode the
# pad carries the core clock instead, so the flop stays out of the chains like the output
# registers. The walk takes the mux input that the functional mode selects (A0, with test_mode
# low on S).
set net [[[signal_pad $forwarded_clock_port] findITerm c2p] getNet]
while {1} {
  set inst [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    break
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set net [[$inst findITerm A] getNet]
  } elseif {[string match sg13g2_mux2_* $master]} {
    set net [[$inst findITerm A0] getNet]
  } else {
    error "the $forwarded_clock_port pad is driven through [$inst getName], not by a register"
  }
}
set forwarded_flop $inst
set unchained [concat $output_registers [list $forwarded_flop]]

# synchronizer pairs
# A first stage is followed by its own second stage in the chain, so that its output never
# reaches any other flop and no chain ends on it.
set first_stage_pattern {\.meta(\W|$)}
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || ![regexp $first_stage_pattern [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && $load ne $inst && [is_scan_flop $load]} {
      lappend next $load
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer [$inst getName] has [llength $next] second stages"
  }
  dict set second_stage $inst [lindex $next 0]
}
set followers [dict values $second_stage]

# chain heads
# Each chain starts on the falling-edge capture flop of its own scan-in pin. The scan path from
# the pin then repeats that flop's functional path, in the same link clock, so the pin's link
# input budget holds for it in every mode.
proc capture_flop {port} {
  set pending [list [[[signal_pad $port] findITerm p2c] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"
                && [lindex [clock_root [[$inst findITerm CLK] getNet]] 1]} {
        return $inst
      }
    }
  }
  error "no falling-edge capture flop on scan-in pin $port"
}

set heads {}
foreach port $scan_in_ports {
  lappend heads [capture_flop $port]
}

# chain units
# A unit is a flop, or a synchronizer pair, with its place, domain and edge.
set units {}
set flop_count 0
set domain_of [dict create]
set falling_of [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] was not swapped for a scan flop"
  }
  if {![is_scan_flop $inst] || [lsearch -exact $unchained $inst] >= 0} {
    continue
  }
  if {[lsearch -exact $heads $inst] >= 0} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] domain falling
    dict set domain_of $inst $domain
    dict set falling_of $inst $falling
    incr flop_count
    continue
  }
  if {[lsearch -exact $followers $inst] >= 0} {
    continue
  }
  set flops [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend flops [dict get $second_stage $inst]
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] domain falling
  foreach flop $flops {
    dict set domain_of $flop $domain
    dict set falling_of $flop $falling
  }
  lassign [point_of [$inst findITerm CLK]] x y
  lappend units [list $x $y $domain $falling $flops]
  incr flop_count [llength $flops]
}

# serpentine order
# The stripe height minimizes the length of a serpentine through evenly spread flops, which is
# the stripes' total length plus a third of a stripe height for every flop.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set stripe [expr {sqrt(3.0 * $core_area / [llength $units])}]
set keyed {}
foreach unit $units {
  lassign $unit x y
  set row [expr {int(($y - [$core yMin]) / $stripe)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $unit]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

# equal cuts
set pieces {}
set piece {}
set taken 0
foreach unit $ordered {
  lappend piece $unit
  incr taken [llength [lindex $unit 4]]
  set boundary [expr {round(double($flop_count - [llength $heads]) * ([llength $pieces] + 1) / $chain_count)}]
  if {$taken >= $boundary && [llength $pieces] < $chain_count - 1} {
    lappend pieces $piece
    set piece {}
  }
}
lappend pieces $piece

# The southmost piece goes to the southmost scan-in pad, and so on up the west edge.
set by_height {}
foreach port $scan_in_ports {
  lassign [point_of [[signal_pad $port] findITerm p2c]] x y
  lappend by_height [list $y [llength $by_height]]
}
set chain_of_piece {}
foreach item [lsort -real -index 0 $by_height] {
  lappend chain_of_piece [lindex $item 1]
}

# domain order inside a chain
# Falling-edge flops come first, so that no rising flop launches into a falling one. After
# them the chain goes on in the domain of the last falling flop where it can. The next domain
# is the one nearest to where the chain stands, and each is walked from nearest flop to
# nearest flop.
proc nearest_path {units x y} {
  set path {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $unit
    lassign $unit x y
  }
  return $path
}

proc nearest_group {groups keys x y} {
  set best {}
  set best_distance Inf
  foreach key $keys {
    foreach unit [dict get $groups $key] {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
  }
  return $best
}

proc chain_order {units x y} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lrange $unit 2 3] $unit
  }
  set falling {}
  set rising {}
  foreach key [dict keys $groups] {
    if {[lindex $key 1]} {
      lappend falling $key
    } else {
      lappend rising $key
    }
  }

  set flops {}
  set key {}
  while {[llength $falling] + [llength $rising] > 0} {
    if {[llength $falling] > 0} {
      set key [nearest_group $groups $falling $x $y]
    } elseif {[lindex $key 1] == 1 && [list [lindex $key 0] 0] in $rising} {
      set key [list [lindex $key 0] 0]
    } else {
      set key [nearest_group $groups $rising $x $y]
    }
    set falling [lsearch -all -inline -exact -not $falling $key]
    set rising [lsearch -all -inline -exact -not $rising $key]
    foreach unit [nearest_path [dict get $groups $key] $x $y] {
      lappend flops {*}[lindex $unit 4]
      lassign $unit x y
    }
  }
  return $flops
}

# lockup latches
# A latch sits at every change of domain between flops of one edge, on the launching flop's own
# clock pin. It is open while that pin is low, so it holds the old bit across the launching
# edge and gives the next domain half a cycle against skew. A falling-edge flop into a rising
# one gets no latch, because the change of edge already leaves half a cycle for setup and for
# hold. A latch there would open on the launching edge and pass the bit at once, and the timer
# books that path as time borrowed at zero slack.
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]

proc add_lockup {chain index from_flop from_net to_flop} {
  set name scan_lockup_${chain}_$index
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  set tie [odb::dbInst_create $::block $::tie_master scan_tie_${chain}_$index]
  set tie_net [odb::dbNet_create $::block ${name}_reset_b]
  set q_net [odb::dbNet_create $::block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $q_net

  lassign [point_of [$from_flop findITerm Q]] x0 y0
  lassign [point_of [$to_flop findITerm SCD]] x1 y1
  place_at $latch [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  place_at $tie [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  return $q_net
}

# stitching
set chain_flops [lrepeat $chain_count {}]
foreach piece $pieces chain $chain_of_piece {
  lassign [point_of [[signal_pad [lindex $scan_in_ports $chain]] findITerm p2c]] x y
  set head [lindex $heads $chain]
  lassign [point_of [$head findITerm Q]] x y
  lset chain_flops $chain [concat [list $head] [chain_order $piece $x $y]]
}

set chain_lines {}
set summary {}
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [lindex $scan_in_ports $chain]
  set out_port [lindex $scan_out_ports $chain]
  set in_net [[[signal_pad $in_port] findITerm p2c] getNet]
  set previous_net $in_net
  set previous_flop {}
  lassign [point_of [[signal_pad $in_port] findITerm p2c]] last_x last_y
  set wire 0.0
  set lockups 0
  set falling_count 0
  set position 0
  set domains {}

  foreach flop [lindex $chain_flops $chain] {
    set domain [dict get $domain_of $flop]
    set falling [dict get $falling_of $flop]
    if {$previous_flop ne {} && $domain ne [dict get $domain_of $previous_flop]
        && $falling == [dict get $falling_of $previous_flop]} {
      set previous_net [add_lockup $chain $lockups $previous_flop $previous_net $flop]
      lappend chain_lines "$chain - lockup scan_lockup_${chain}_$lockups [dict get $domain_of $previous_flop] [$lockup_master getName]"
      incr lockups
    }
    if {$previous_flop ne {} && $falling && ![dict get $falling_of $previous_flop]} {
      error "chain $chain: [$flop getName] takes a falling edge behind a rising one"
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }

    reconnect [$flop findITerm SCD] $previous_net
    set edge [expr {$falling ? "fall" : "rise"}]
    lappend chain_lines "$chain $position flop [$flop getName] $domain $edge"
    lassign [point_of [$flop findITerm SCD]] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [point_of [$flop findITerm Q]] last_x last_y
    incr falling_count $falling
    incr position
    set previous_flop $flop
    set previous_net [scan_q_net $flop]
  }

  set tail [lindex $tails $chain]
  $tail setDoNotTouch 0
  reconnect [$tail findITerm A] $previous_net
  $tail setDoNotTouch 1
  lassign [point_of [$tail findITerm A]] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
  set output_register [lindex $output_registers $chain]
  reconnect [$output_register findITerm SCD] [[$tail findITerm X] getNet]
  lappend chain_lines "$chain - output [$output_register getName] [lindex [clock_root [[$output_register findITerm CLK] getNet]] 0] fall"

  incr lockup_count $lockups
  lappend summary [list $chain $in_port $out_port $position $falling_count $lockups [microns $wire] $domains]
}

# scan enable tree
# The repair tree that global placement built for scan_en is replaced by one of exactly
# balanced depth, from groups of at most eight pins cut by location.
set enable_fanout 8
set enable_root [[[signal_pad $scan_enable_port] findITerm p2c] getNet]
set enable_sinks {}
set old_tree {}
set pending [list $enable_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend old_tree $inst
      lappend pending [[$inst getFirstOutput] getNet]
    } else {
      lappend enable_sinks $iterm
    }
  }
}

# The old tree may be built of inverter pairs, so every sink must be at an even depth of them.
proc inverted_depth {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne $::enable_root} {
    set driver [[driver_of $net] getInst]
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

set nodes {}
foreach iterm $enable_sinks {
  if {[inverted_depth $iterm] % 2} {
    error "scan_en reaches [[$iterm getInst] getName] inverted"
  }
  lassign [point_of $iterm] x y
  lappend nodes [list $x $y $iterm]
}
foreach iterm $enable_sinks {
  $iterm disconnect
}
foreach inst $old_tree {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc cut_groups {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lsort -real [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -real [lmap node $nodes {lindex $node 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set groups_left [expr {(([llength $nodes] + $size - 1) / $size + 1) / 2}]
  set split [expr {$groups_left * $size}]
  return [concat [cut_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [cut_groups [lrange $sorted $split end] $size]]
}

# Leaves drive eight pins each and upper levels drive long wires, so the buffers grow with the
# level. The root stands at the pad, which drives only it.
proc enable_buffer {name master x y loads} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_x]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    if {[string match *dbInst $load]} {
      set load [$load findITerm A]
    }
    $load connect $net
  }
  place_at $buffer $x $y
  return $buffer
}

set level 0
set enable_buffers 0
while {[llength $nodes] > $enable_fanout} {
  set master [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 2)}]]
  set parents {}
  foreach group [cut_groups $nodes $enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group])}]
    set loads [lmap node $group {lindex $node 2}]
    lappend parents [list $x $y [enable_buffer scan_en_buffer_${level}_[llength $parents] $master $x $y $loads]]
  }
  incr enable_buffers [llength $parents]
  set nodes $parents
  incr level
}
lassign [point_of [[signal_pad $scan_enable_port] findITerm p2c]] x y
set root [enable_buffer scan_en_buffer_root sg13g2_buf_8 $x $y [lmap node $nodes {lindex $node 2}]]
[$root findITerm A] connect $enable_root
incr enable_buffers

# chain list
set list_file [open $layout_dir/scan_chains.txt w]
puts $list_file "# chain in PORT out PORT flops N falling N lockups N"
foreach item $summary {
  lassign $item chain in_port out_port flops falling lockups
  puts $list_file "chain $chain in $in_port out $out_port flops $flops falling $falling lockups $lockups"
}
puts $list_file "# chain position kind instance domain edge, or the cell of a lockup"
foreach line $chain_lines {
  puts $list_file $line
}
close $list_file

set report [open $report_dir/scan_stitch.txt w]
puts $report [format "%-5s %-13s %-11s %6s %7s %7s %9s  %s" chain in out flops falling lockups wire_um domains]
foreach item $summary {
  lassign $item chain in_port out_port flops falling lockups wire domains
  puts $report [format "%-5d %-13s %-11s %6d %7d %7d %9.0f  %s" $chain $in_port $out_port $flops $falling $lockups $wire $domains]
}
puts $report "flops $flop_count, lockup latches $lockup_count, synchronizer pairs [dict size $second_stage]"
puts $report "left out: [llength $output_registers] output registers and the forwarded clock flop [$forwarded_flop getName]"
puts $report "scan_en tree: [llength $enable_sinks] pins, $enable_buffers buffers in [expr {$level + 1}] levels, [llength $old_tree] repair cells removed"
puts $report "serpentine stripe [format %.1f [microns $stripe]] um, [expr {([clock milliseconds] - $started) / 1000.0}] s"
close $report
puts [exec cat $report_dir/scan_stitch.txt]
