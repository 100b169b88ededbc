# Clock trees, memory clock taps and the repair after the tree

source flow/backend.tcl
open_modes placed

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
estimate_parasitics -placement
set start [clock seconds]

# The memory pins' internal delays are read before their clock pins come off the net. Their
# clock slew will be that of a tap or trim buffer driving one pin.
set internal_delays [memory_internal_delays 0.06]

# memory clock pins
# The memories come off the core clock while the register tree is built, because the tree
# builder would balance them with the registers. They are tapped higher up the tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}

# trunk
# The core clock runs from its pad straight down the trunk column to the middle of the core,
# through buffers on the pad's centre line, evenly spaced and at most trunk_step apart. The
# floorplan keeps that column free of memories and their halos, so each buffer has rows of its
# own and each wire between them runs straight.
set core [$block getCoreArea]
set pad_box [[signal_pad core_clk] getBBox]
set trunk_x [microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set trunk_top [expr {[microns [$core yMax]] - 10.0}]
set trunk_bottom [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$trunk_x + $trunk_width / 2 > [microns [$box xMin]] - $macro_halo
      && $trunk_x - $trunk_width / 2 < [microns [$box xMax]] + $macro_halo
      && [microns [$box yMax]] + $macro_halo > $trunk_bottom} {
    error "[$inst getName] or its halo reaches into the trunk column at x $trunk_x"
  }
}
set steps [expr {int(ceil(($trunk_top - $trunk_bottom) / $trunk_step))}]
set waypoints {}
for {set i 0} {$i <= $steps} {incr i} {
  lappend waypoints [expr {$trunk_top - $i * ($trunk_top - $trunk_bottom) / $steps}]
}

# Each new buffer goes in after the one before it, so they are placed from the pad down. The
# tree builder leaves the pad's own net alone.
set clock_net [[[[signal_pad core_clk] findITerm p2c] getNet] getName]
set trunk_buffers {}
foreach y $waypoints {
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net $clock_net -location [list $trunk_x $y] \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk_buffers [get_full_name $buffer]
}
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets -of_objects [get_pins [lindex $trunk_buffers 0]/A]]
puts "trunk of [llength $trunk_buffers] buffers at x $trunk_x, y [join $waypoints {, }]"

# divider and forwarded clock flop
# Both come off the core clock while the tree is built, like the memory pins. Left on, the
# builder can hang the divider on its root net and put the root buffer beside it at the east
# edge, as it did in release 1.0 at a cost of 0.54 ns of insertion delay. Both go back on after
# the tree.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set divider_buffer [get_full_name [get_cells -of_objects [get_property [get_clocks out_div_clk] sources]]]
set driver [$block findInst $divider_buffer]
while {[$driver findITerm CLK] eq "NULL"} {
  set driver [net_driver [[$driver findITerm A] getNet]]
}
set divider_clock [$driver findITerm CLK]

# The forwarded clock flop is found from the out_clk pad, through repeaters and the mux input
# that the functional mode selects (A0, with test_mode low on S).
set net [[[signal_pad $forwarded_clock_port] findITerm c2p] getNet]
set forwarded_flop [net_driver $net]
while {[$forwarded_flop findITerm CLK] eq "NULL"} {
  set master [[$forwarded_flop getMaster] getName]
  if {[string match sg13g2_mux2_* $master]} {
    set net [[$forwarded_flop findITerm A0] getNet]
  } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set net [[$forwarded_flop findITerm A] getNet]
  } else {
    error "the $forwarded_clock_port pad is driven through [$forwarded_flop getName], not by a register"
  }
  set forwarded_flop [net_driver $net]
}

# The flop takes the falling edge through an inverter of its own, whose input is held off.
# Without one, its clock pin is.
set forwarded_clock [$forwarded_flop findITerm CLK]
set inverter [net_driver [$forwarded_clock getNet]]
if {$inverter ne "" && [string match sg13g2_inv_* [[$inverter getMaster] getName]]
    && [llength [[$forwarded_clock getNet] getITerms]] == 2} {
  set forwarded_clock [$inverter findITerm A]
}
set held_clock_pins [list $divider_clock $forwarded_clock]
foreach iterm $held_clock_pins {
  puts "held off the core clock during the tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
}

# tree
# The fanout limit of 8 binds the clock nets too, so clusters stay at 8 sinks.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$tree_options
propagate_clocks
estimate_parasitics -placement

# A clock of a few registers can be left on its source, and every register is to be clocked by a
# buffer of a tree, so those get one buffer per net.
set bare {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[[$other getInst] getMaster] getName]
    }
  }
  if {![regexp {^sg13g2_(buf|inv)_} $driver]} {
    dict lappend bare [[$iterm getNet] getName] [pin_of $iterm]
  }
}
dict for {net pins} $bare {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clock_leaf -net_name clock_leaf
  puts "clock net $net: [llength $pins] register(s) given a buffer"
}

# free tree nets
# Each net of the free core clock tree, with the arrival at its driver and the driver's place.
proc free_tree_nets {} {
  set found {}
  set nets [list [[[signal_pad core_clk] findITerm p2c] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      lassign [$inst getLocation] x y
      set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
      lappend found [list [$output getNet] [rise_arrival $output] [microns $x] [microns $y] $fanout]
      lappend nets [$output getNet]
    }
  }
  return $found
}

# The forwarded clock flop is left out of the mean. Its clock pin rises on the falling edge, at
# 3.75 ns in the functional mode and 20 ns in shift.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  set skipped [$::forwarded_flop findITerm CLK]
  foreach iterm [core_clock_sinks] {
    if {$iterm ne $skipped} {
      set total [expr {$total + [rise_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# divider
# Both flops join the last trunk buffer's net, then move together to a leaf net whose driver is
# less than divider_leaf_lead ahead of the registers' mean arrival. Sharing one leaf keeps the output link's
# data and forwarded clock on a common clock path. The leaf must keep a fanout of 8 or less with
# both on it, because the fanout limit binds clock nets too.
set trunk_net [[[$block findInst [lindex $trunk_buffers end]] findITerm X] getNet]
foreach iterm $held_clock_pins {
  $iterm connect $trunk_net
}
estimate_parasitics -placement

# The forwarded clock flop takes the falling edge, which leaves the clock pad about 0.6 ns later
# than the rising one at the slow corner, so it lands that much after the divider on their shared
# leaf. Its arrival, counted from the falling edge in the functional mode at the slow corner, is
# logged beside the latest rising register.
proc falling_clock_arrival {register} {
  set name [get_full_name [get_cells -of_objects [pin_of [$register findITerm CLK]]]]
  sta::redirect_string_begin
  report_checks -to [get_pins $name/D] -path_delay min -scenes func_slow -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+' \(rise edge\)} $line -> time]} {
      set edge $time
    } elseif {$edge ne "" && [regexp {(-?[0-9.]+) \^ (\S+)/CLK \(} $line -> time pin_owner] && $pin_owner eq $name} {
      return [expr {$time - $edge}]
    }
  }
  error "no falling clock edge reaches $name"
}

# The derivative's settings may hold the leaf closer to the mean, since its tree spreads more.
if {![info exists divider_leaf_lead]} {
  set divider_leaf_lead 0.6
}
set leaf_arrival [expr {[mean_register_arrival] - $divider_leaf_lead}]
lassign [[$divider_clock getInst] getLocation] divider_x divider_y
set best ""
foreach candidate [free_tree_nets] {
  lassign $candidate net arrival x y fanout
  set distance [expr {abs($x - [microns $divider_x]) + abs($y - [microns $divider_y])}]
  if {$net ne $trunk_net && $arrival > $leaf_arrival && $fanout + [llength $held_clock_pins] <= 8
      && ($best eq "" || $distance < [lindex $best 1])} {
    set best [list $net $distance $fanout]
  }
}
if {$best eq ""} {
  error "no leaf net of the core clock is late enough and has room for the divider and the forwarded clock flop"
}
set before [rise_arrival $divider_clock]
foreach iterm $held_clock_pins {
  $iterm disconnect
  $iterm connect [lindex $best 0]
}
estimate_parasitics -placement

set latest_register 0.0
foreach iterm [core_clock_sinks] {
  if {$iterm ne [$forwarded_flop findITerm CLK]} {
    set latest_register [expr {max($latest_register, [rise_arrival $iterm])}]
  }
}
lassign $best net distance fanout
puts [format "divider step: both flops on %s, fanout %d, %.0f um away" \
  [$net getName] [expr {$fanout + [llength $held_clock_pins]}] $distance]
puts [format "divider step: divider clock from %.3f ns on the trunk to %.3f ns, forwarded clock flop %.3f ns after the falling edge, latest rising register %.3f ns" \
  $before [rise_arrival $divider_clock] [falling_clock_arrival $forwarded_flop] $latest_register]

# forwarded clock flop
# On the divider's leaf the forwarded clock flop lands about 0.6 ns after the divider, since the
# clock pad passes the falling edge that much later, which puts it outside the registers' skew
# window. It moves up the divider's branch of the tree, one net at a time, to the net that brings
# its falling-edge arrival nearest the registers' mean. Each of those nets passes the leaf buffers
# beside the divider, so the wire stays short. The move also takes the same amount off the
# forwarded clock's delay, which the output link balance then gives back to the receiver's hold.
set mean_arrival [mean_register_arrival]
set fall_before [falling_clock_arrival $forwarded_flop]
set leaf_net [$forwarded_clock getNet]
set best [list $leaf_net [expr {abs($fall_before - $mean_arrival)}] $fall_before]
set net $leaf_net
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
  if {$net eq $trunk_net || [$net isDoNotTouch]} {
    break
  }
  if {[llength [$net getITerms]] > 8} {
    continue
  }
  $forwarded_clock disconnect
  $forwarded_clock connect $net
  estimate_parasitics -placement
  set arrival [falling_clock_arrival $forwarded_flop]
  if {abs($arrival - $mean_arrival) < [lindex $best 1]} {
    set best [list $net [expr {abs($arrival - $mean_arrival)}] $arrival]
  }
}
$forwarded_clock disconnect
$forwarded_clock connect [lindex $best 0]
estimate_parasitics -placement
puts [format "forwarded clock step: flop on %s, %.3f ns after the falling edge (%.3f ns on the divider's leaf), registers' mean %.3f ns" \
  [[lindex $best 0] getName] [lindex $best 2] $fall_before $mean_arrival]

# memory taps
# Each memory clock pin gets a tap buffer on a free tree net that is early enough for its aim,
# then trim buffers beside it, one at a time, until it lands within trim_tolerance.
set tap_buffer sg13g2_buf_8
set trim_buffer sg13g2_buf_2
set trim_tolerance 0.05
set trim_delay 0.12
set tap_reach 400.0

# The tap buffer and its wire cost about 0.13 ns and 0.2 ns for each 500 um. Of the nets within
# reach that leave room for that, the latest needs the fewest trim buffers.
proc best_tap {nets pin_x pin_y aim reach} {
  set best ""
  foreach candidate $nets {
    lassign $candidate net arrival x y fanout
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set landing [expr {$arrival + 0.13 + $distance * 0.0004}]
    if {$landing <= $aim && $fanout < 8 && $distance <= $reach && ($best eq "" || $landing > [lindex $best 4])} {
      set best [list $net $distance $x $y $landing]
    }
  }
  return $best
}

set register_mean [mean_register_arrival]
set tree_nets [free_tree_nets]
foreach iterm $memory_pins {
  set inst [$iterm getInst]
  set pin_name [get_full_name [pin_of $iterm]]
  set aim [expr {$register_mean - [dict get $internal_delays $pin_name]}]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]

  # A pin far from every early enough net takes the best of them at any distance.
  set best [best_tap $tree_nets $pin_x $pin_y $aim $tap_reach]
  if {$best eq ""} {
    set best [best_tap $tree_nets $pin_x $pin_y $aim 1e9]
  }
  if {$best eq ""} {
    error "no tree net early enough for $pin_name"
  }
  lassign $best net distance tap_x tap_y
  $iterm connect $net
  set tap [insert_buffer -buffer_cell $tap_buffer -load_pins [list [pin_of $iterm]] \
    -location [list $tap_x $tap_y] -buffer_name clock_tap -net_name clock_tap]
  set_dont_touch $tap
  estimate_parasitics -placement

  set arrival [rise_arrival $iterm]
  set trims 0
  while {$aim - $arrival > $trim_tolerance && $aim - $arrival > $trim_delay / 2 && $trims < 20} {
    set trim [insert_buffer -buffer_cell $trim_buffer -load_pins [list [pin_of $iterm]] \
      -location [list $pin_x [expr {$pin_y - 5.0}]] -buffer_name clock_trim -net_name clock_trim]
    set_dont_touch $trim
    estimate_parasitics -placement
    set previous $arrival
    set arrival [rise_arrival $iterm]
    set trim_delay [expr {max(0.04, $arrival - $previous)}]
    incr trims
  }
  puts [format "%-44s aim %.3f arrival %.3f after %d trim buffer(s), tap %.0f um away" \
    $pin_name $aim $arrival $trims $distance]
}

# port register balance
# A falling-edge port register sees the falling edge of its clock pad, about 0.7 ns slower than
# the rising edge at the slow corner and 0.3 ns at the fast one, and then the inverter before it.
# Port registers are held to the mean arrival of their clock, which the rising registers set.
# The inverter of the late group is moved up its own tree, and buffers between it and the rest
# of the tree then delay the rising registers by what is left, judged at both corners. The core
# clock and its divided clocks are left alone.

# Each register is paired with a port that it captures from or launches to. The reset pad has no
# clock of its own, so its paths are left out.
proc port_registers {clock} {
  set clock_name [get_full_name $clock]
  set clock_ports {}
  foreach source_clock [all_clocks] {
    foreach source [get_property $source_clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set registers {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach end [find_timing_paths -from $port -scenes func_slow -group_path_count 1000 -endpoint_path_count 1] {
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        set pin [get_full_name [get_property $end endpoint]]
        if {$start_clock ne "" && $end_clock ne "" && [get_full_name $end_clock] eq $clock_name
            && [regexp {^(.*)/(D|RESET_B|SET_B)$} $pin -> register]} {
          dict set registers $register [list -from $port -to [get_pins $pin] -path_delay min]
        }
      }
    } else {
      foreach end [find_timing_paths -to $port -scenes func_slow -group_path_count 1000 -endpoint_path_count 1] {
        set start_clock [get_property $end startpoint_clock]
        set pin [get_full_name [get_property $end startpoint]]
        if {$start_clock ne "" && [get_full_name $start_clock] eq $clock_name && [regexp {^(.*)/(CLK|Q)$} $pin -> register]} {
          dict set registers $register [list -from [get_pins $register/CLK] -to $port -path_delay max]
        }
      }
    }
  }
  return $registers
}

# A pin's own arrival is the latest over every mode, and the shift mode runs these registers on
# the core clock. The arrival in one scene is read from the clock path of the port's timing
# report instead, the hold check for a capture and the setup check for a launch, so that both
# are late arrivals. It counts from the clock's rising edge, so a register behind an inverter
# lands in the second half of the period.
proc port_clock_arrival {register path scene} {
  set report $::report_dir/cts_port_path.txt
  report_checks {*}$path -scenes $scene -format full_clock_expanded -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+) [\^v] (\S+)/CLK \(} $line -> time name] && $name eq $register} {
      set period [get_property [lindex [get_property [get_pins $register/CLK] clocks] 0] period]
      return [expr {fmod($time, $period)}]
    }
  }
  error "no clock path to $register/CLK in scene $scene"
}

proc mean_arrival {members registers scene half_period} {
  set total 0.0
  foreach register $members {
    set arrival [port_clock_arrival $register [dict get $registers $register] $scene]
    set total [expr {$total + fmod($arrival, $half_period)}]
  }
  return [expr {$total / [llength $members]}]
}

proc worst_offset {members registers slow_aim fast_aim half_period} {
  set worst 0.0
  foreach register $members {
    set path [dict get $registers $register]
    set slow [expr {fmod([port_clock_arrival $register $path func_slow], $half_period)}]
    set fast [expr {fmod([port_clock_arrival $register $path func_fast], $half_period)}]
    set worst [expr {max($worst, abs($slow - $slow_aim), abs($fast - $fast_aim))}]
  }
  return $worst
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A buffer that the move leaves without a load is deleted with its net, and so is each buffer
# above it that then drives nothing, up to the first that still has a load. The trunk and other
# kept buffers stay.
proc remove_unloaded_buffers {net clock_name} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    puts "$clock_name: buffer [$driver getName] ([[$driver getMaster] getName]) drives nothing, deleted with net [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {$name eq "core_clk" || [get_property $clock is_generated]} {
    continue
  }

  set registers [port_registers $clock]
  set groups [dict create rise {} fall {}]
  set half_period [expr {[get_property $clock period] / 2.0}]
  dict for {register path} $registers {
    set arrival [port_clock_arrival $register $path func_slow]
    dict lappend groups [expr {$arrival >= $half_period ? "fall" : "rise"}] $register
  }
  if {[llength [dict get $groups rise]] == 0 || [llength [dict get $groups fall]] == 0} {
    puts "$name: port registers on one edge, left as built"
    continue
  }
  set slow_aim [mean_arrival [dict get $groups rise] $registers func_slow $half_period]
  set fast_aim [mean_arrival [dict get $groups rise] $registers func_fast $half_period]

  # inverters of the falling group
  set inverters {}
  foreach register [dict get $groups fall] {
    set driver [net_driver [[[$block findInst $register] findITerm CLK] getNet]]
    while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      error "$register: no clock inverter found"
    }
    dict lappend inverters [$driver getName] $register
  }

  # Each net from the inverter's input up to the first driver that is not a buffer is tried, as
  # long as it keeps within the kit's fanout limit of 8 once the inverter hangs on it. The tree
  # builder can split one inverter into several, which would otherwise all land on the root net.
  dict for {inverter members} $inverters {
    set input [[$block findInst $inverter] findITerm A]
    set start_net [$input getNet]
    set best [list $start_net [worst_offset $members $registers $slow_aim $fast_aim $half_period]]
    set before [lindex $best 1]
    set net $start_net
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {[input_loads $net] >= 8} {
        continue
      }
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set offset [worst_offset $members $registers $slow_aim $fast_aim $half_period]
      if {$offset < [lindex $best 1]} {
        set best [list $net $offset]
      }
    }
    $input disconnect
    $input connect [lindex $best 0]
    puts [format "%s: inverter %s of %d port register(s) moved from %s to %s, worst offset %.3f to %.3f ns" \
      $name $inverter [llength $members] [$start_net getName] [[lindex $best 0] getName] $before [lindex $best 1]]
    remove_unloaded_buffers $start_net $name
    estimate_parasitics -placement
  }

  # What the pad's falling edge still costs is taken up by buffers between the inverter's net
  # and the rest of the tree, which delay every rising register of the clock alike.
  set all [dict keys $registers]
  set offset [worst_offset $all $registers $slow_aim $fast_aim $half_period]
  set before $offset
  set buffers 0
  if {[dict size $inverters] == 1} {
    set inverter_input [[$block findInst [lindex [dict keys $inverters] 0]] findITerm A]
    set rising_pins {}
    foreach iterm [[$inverter_input getNet] getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $inverter_input} {
        lappend rising_pins [pin_of $iterm]
      }
    }
    lassign [[$inverter_input getInst] getLocation] inverter_x inverter_y
    while {$buffers < 10} {
      set delay [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $rising_pins \
        -location [list [microns $inverter_x] [microns $inverter_y]] -buffer_name clock_rise_delay -net_name clock_rise_delay]
      estimate_parasitics -placement
      set slow_aim [mean_arrival [dict get $groups rise] $registers func_slow $half_period]
      set fast_aim [mean_arrival [dict get $groups rise] $registers func_fast $half_period]
      set next [worst_offset $all $registers $slow_aim $fast_aim $half_period]
      if {$next >= $offset} {
        remove_buffers [list $delay]
        estimate_parasitics -placement
        break
      }
      set_dont_touch $delay
      set offset $next
      incr buffers
    }
  }
  puts [format "%s: %d buffer(s) ahead of the rising registers, worst port register offset %.3f to %.3f ns" \
    $name $buffers $before $offset]
}

detailed_placement
estimate_parasitics -placement
report_clock_arrivals cts_tree
set tree_seconds [expr {[clock seconds] - $start}]

# repair after the tree
# Port delays follow the built tree, so the constraints are read again before the repair.
set start [clock seconds]
set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement
report_groups cts_before_repair
source flow/output_link_balance.tcl

# Hold is repaired to 0.1 ns above zero, because the sign-off extraction can take about that much
# off the hold slack at the memories' address and data pins. The margin goes to every endpoint,
# the scan shift paths included.
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set repair_seconds [expr {[clock seconds] - $start}]

save_stage cts
report_groups cts
report_clock_arrivals cts
report_design_area > $report_dir/cts_area.txt
puts "tree and taps ${tree_seconds} s, repair and detailed placement ${repair_seconds} s"
