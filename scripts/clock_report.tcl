# Insertion delay and skew of core_clk at one corner, with the SRAM clock pins' internal delays

source flow/settings.tcl

set corner [setting_from_env CLOCK_CORNER slow]
set def_file [setting_from_env CLOCK_DEF $layout_dir/placed.def]
set spef_file [setting_from_env CLOCK_SPEF ""]
set report_file [setting_from_env CLOCK_REPORT ""]
set case_file [setting_from_env REPORT_CASE ""]
set clock_name core_clk
set insertion_limit 3.5
set skew_limit 0.6

set report_lines {}
set failures 0

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc judge {passed text} {
  if {!$passed} {
    incr ::failures
  }
  say "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc finish {} {
  if {$::report_file ne ""} {
    set channel [open $::report_file w]
    puts $channel "[join $::report_lines \n]\n"
    close $channel
  }
  exit [expr {$::failures > 0}]
}

proc give_up {text} {
  judge 0 $text
  finish
}

proc clocked {pin} {
  return [expr {$::clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

# corners
# The kit has its memories' fast view at -55 C only, which stands in for the cells' -40 C.
set corner_views {
  slow {
    name slow_1p08V_125C
    stdcell sg13g2_stdcell_slow_1p08V_125C
    io sg13g2_io_slow_1p08V_3p0V_125C
    sram slow_1p08V_125C
  }
  fast {
    name fast_1p32V_m40C
    stdcell sg13g2_stdcell_fast_1p32V_m40C
    io sg13g2_io_fast_1p32V_3p6V_m40C
    sram fast_1p32V_m55C
  }
}
if {![dict exists $corner_views $corner]} {
  give_up "no corner $corner, only [join [dict keys $corner_views] { and }]"
}
set views [dict get $corner_views $corner]

# views of the corner
# The memories' views are found from the macros among the cell views, so every one gets its own.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set cell_libs [list \
  $platform_dir/lib/[dict get $views stdcell].lib \
  $platform_dir/lib/[dict get $views io].lib]
set sram_libs {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend sram_libs $sram_dir/lib/[$master getName]_[dict get $views sram].lib
    }
  }
}
foreach lib [concat $cell_libs $sram_libs] {
  if {![file readable $lib]} {
    give_up "no $corner view: cannot read $lib"
  }
  read_liberty $lib
}

# layout
foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
read_def $def_file
if {$case_file ne ""} {
  say "case: $case_file"
  source $case_file
}

# constraints
read_sdc $sdc_file
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  give_up "the constraints define no clock $clock_name"
}
set_propagated_clock [all_clocks]

# parasitics
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    give_up "cannot read $spef_file"
  }
  read_spef $spef_file
  set parasitics "extracted, $spef_file"

  # A net left out of the parasitics is timed as if it had no wire, so the report stops on any
  # such net that carries the clock or reaches a memory. The nets of the ports are left to the
  # constraints' driving cells and loads, which stand for the board.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [split [sta::redirect_string_end] \n]
  set bare 0
  foreach name [lmap line $listing {string trim $line}] {
    if {[llength [get_pins -quiet $name]] != 1} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    foreach load $loads {
      if {[clocked $load] || [get_property [get_cells -of_objects $load] is_memory]} {
        give_up "$spef_file has no parasitics for the net of $name, which reaches [get_full_name $load]"
      }
    }
    incr bare [expr {[llength $loads] > 0}]
  }
  if {$bare > 0} {
    append parasitics ", $bare other loaded nets missing"
  }
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# register clock pins
# A falling-edge register is timed from the clock's falling edge, half a period after the rising one.
# Every flop of the kit takes the rising edge at its own clock pin, so such a register's pin rises
# on the falling clock edge, behind an inverter.
# Latches are only counted, because the design has none but the scan chains' lockup latches, which
# work against the opposite clock edge.
set half_period [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
set falling {}
foreach pin [all_registers -fall_clock $clock_name -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
set latches 0
foreach pin [all_registers -level_sensitive -clock_pins] {
  incr latches [clocked $pin]
}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![clocked $pin] || [get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  if {[dict exists $falling $name]} {
    set arrival [expr {[get_property $pin arrival_max_rise] - $half_period}]
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }
  dict set arrivals $name $arrival
}
if {[dict size $arrivals] == 0} {
  give_up "no register is clocked by $clock_name"
}

# SRAM clock pins and the pins they sample
# A pin held at a constant (the BIST clocks and the unused write data of a read port) is tied off
# and never samples anything.
set memory_clocks {}
set request {}
foreach memory [get_cells -filter "is_memory==1" *] {
  set instance [get_full_name $memory]
  set master [get_property $memory ref_name]
  foreach pin [get_pins -of_objects $memory -filter "direction==input"] {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    if {[get_property [get_lib_pins $master/$port] is_clock]} {
      if {![clocked $pin]} {
        give_up "$instance/$port is not clocked by $clock_name"
      }
      lappend memory_clocks [list $instance $port [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
      lappend request "clock $instance $master $port [get_property $pin slew_max_rise]"
    } else {
      lappend request "pin $instance $port [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
    }
  }
}
if {[llength $memory_clocks] == 0} {
  give_up "no SRAM clock pin found"
}

# internal delays from the Liberty at these slews
if {[catch {exec python3 [file dirname [info script]]/sram_internal_delay.py {*}$sram_libs << [join $request \n]} answer]} {
  give_up "internal delays: $answer"
}
set internal {}
foreach line [split $answer \n] {
  if {[llength $line] != 7} {
    give_up "internal delays: unreadable line '$line'"
  }
  lassign $line instance port start end delay pins range
  dict set internal $instance/$port [list $start $end $delay $range]
}

# clock pad
# The target counts from the pad, so the constraints' board driver ahead of it is left out.
set source [get_name [get_property [get_clocks $clock_name] sources]]
set pad_pin ""
foreach iterm [[[[ord::get_db_block] findBTerm $source] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {$pad_pin eq ""} {
  give_up "no pad on the $source port"
}
set pad_arrival [get_property [get_pins $pad_pin] arrival_max_rise]

# trunk
# The trunk is the chain of buffers that the flow names clock_trunk, from the pad down. Each
# wire is given routed and as the straight distance from its driver, so a detour shows.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  set total 0
  while {[$walk getNextPath $path]} {
    set point [$path cget -point]
    lassign [list [$point getX] [$point getY]] x y
    while {[$walk getNextShape $shape]} {
      set point [$shape cget -point]
      set total [expr {$total + abs([$point getX] - $x) + abs([$point getY] - $y)}]
      lassign [list [$point getX] [$point getY]] x y
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
}

lassign [split $pad_pin /] pad_name
set driver [[[ord::get_db_block] findInst $pad_name] findITerm p2c]
set trunk_rows {}
while {1} {
  set next ""
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk* [[$iterm getInst] getName]]} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    break
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point $next] x1 y1
  set buffer [[$next getInst] getName]
  lappend trunk_rows [list $buffer $x1 $y1 [routed_length [$next getNet]] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
    [get_property [get_pins $buffer/A] arrival_max_rise] [get_property [get_pins $buffer/X] arrival_max_rise]]
  set driver [[$next getInst] findITerm X]
}
if {[llength $trunk_rows] == 0} {
  give_up "no clock_trunk buffer on the $clock_name pad's net"
}

# clock buffers and inverters without a load
# Every clock is walked from its source through pads, buffers, inverters, clock gates and muxes
# to the registers and memories. A buffer or inverter on the way whose output reaches no pin or
# port is dead, however it came there.
set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [get_full_name [get_cells -of_objects $source]]]
      set net [[$inst findITerm [get_property $source lib_pin_name]] getNet]
    }
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}
set seen {}
set clock_cells 0
set unloaded {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      # A clock gate passes its clock on, and every other sequential cell ends the walk.
      if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] eq "NULL"} {
        continue
      }
      set output [$inst findITerm GCLK]
    } elseif {[$master isPad]} {
      set output [$inst findITerm p2c]
    } else {
      set output [$inst getFirstOutput]
    }
    set loads 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach other [[$output getNet] getITerms] {
        incr loads [$other isInputSignal]
      }
      incr loads [llength [[$output getNet] getBTerms]]
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr clock_cells
      if {$loads == 0} {
        lappend unloaded "[$inst getName] ([$master getName])"
      }
    }
    if {$loads > 0} {
      lappend pending [$output getNet]
    }
  }
}

# clock gates and their branches
# Each gate's branch runs from its output through buffers and inverters to the registers that it
# clocks. A gate behind another gate counts in its own branch, not in the outer one's.
set gate_rows {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set gate_name [$inst getName]
  set at_gate [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  set behind {}
  set nested 0
  set branch [list [$gated getNet]]
  while {[llength $branch] > 0} {
    set branch [lassign $branch net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm GCLK] ne "NULL"} {
        incr nested
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        lappend branch [[$load getFirstOutput] getNet]
      } else {
        set pin_name [get_full_name [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
        if {[dict exists $arrivals $pin_name]} {
          lappend behind [list $pin_name [dict get $arrivals $pin_name]]
        }
      }
    }
  }
  set unit -
  set first -
  set last -
  if {[llength $behind] > 0} {
    set behind [lsort -real -index 1 $behind]
    set first [format %.3f [lindex $behind 0 1]]
    set last [format %.3f [lindex $behind end 1]]
    set unit [join [lrange [split [lindex $behind 0 0] .] 0 1] .]
  }
  lappend gate_rows [list $gate_name $unit $at_gate [llength $behind] $nested $first $last]
}

# sinks by arrival and by arrival plus internal delay
set sinks {}
dict for {name arrival} $arrivals {
  lappend sinks [list $name $arrival $arrival]
}
set registers [lsort -real -index 1 $sinks]
set memory_rows {}
foreach entry $memory_clocks {
  lassign $entry instance port arrival slew
  if {![dict exists $internal $instance/$port]} {
    give_up "internal delays: no answer for $instance/$port"
  }
  lassign [dict get $internal $instance/$port] start end delay range
  set sum [expr {$arrival + $delay}]
  lappend memory_rows [list $instance $port $arrival $slew $start $end $delay $sum $range]
  lappend sinks [list $instance/$port $arrival $sum]
}
set by_arrival [lsort -real -index 1 $sinks]
set by_sum [lsort -real -index 2 $sinks]
lassign [lindex $by_arrival 0] early_name early
lassign [lindex $by_arrival end] late_name late
lassign [lindex $by_sum 0] first_name -> first
lassign [lindex $by_sum end] last_name -> last
set skew [expr {$last - $first}]
set insertion [expr {$late - $pad_arrival}]

# report
say "Clock report of $clock_name at the $corner corner ([dict get $views name])"
say ""
say "layout       $def_file"
say "constraints  $sdc_file"
say "parasitics   $parasitics"
say "sinks        [llength $registers] flip-flops and [llength $memory_rows] SRAM clock pins ($latches latches left out)"
say "arrivals     late, with the constraints' derates, from the $clock_name port"
say ""
say [format "clock pad        %6.3f ns at %s" $pad_arrival $pad_pin]
say [format "latest sink      %6.3f ns at %s" $late $late_name]
say [format "earliest sink    %6.3f ns at %s" $early $early_name]
say [format "registers        %6.3f to %6.3f ns" [lindex $registers 0 1] [lindex $registers end 1]]
say [format "insertion delay  %6.3f ns from the pad to the latest sink" $insertion]
say [format "skew             %6.3f ns, from %s (%.3f ns) to %s (%.3f ns)" $skew $first_name $first $last_name $last]
say ""
say "Trunk buffers from the pad, in um and ns. The wire is the one into the buffer's input."
say [format "%-20s %8s %8s %8s %8s %8s %8s" buffer x y routed straight "at A" "at X"]
foreach row $trunk_rows {
  lassign $row buffer x y routed straight at_input at_output
  set routed [expr {$routed eq "" ? "-" : [format %.1f $routed]}]
  say [format "%-20s %8.1f %8.1f %8s %8.1f %8.3f %8.3f" $buffer $x $y $routed $straight $at_input $at_output]
}
say ""
say "SRAM clock pins in ns. The internal delay is the middle of the address and data window."
say "A * marks a slew beyond the Liberty tables, which is read at the table's edge."
say [format "%-44s %-5s %8s %8s %8s %8s %8s  %8s" instance pin arrival slew window to internal sum]
set outside 0
foreach row [lsort -index 0 $memory_rows] {
  lassign $row instance port arrival slew start end delay sum range
  set mark [expr {$range eq "inside" ? "" : "*"}]
  say [format "%-44s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f%1s %8.3f" $instance $port $arrival $slew $start $end $delay $mark $sum]
  if {$range ne "inside"} {
    incr outside
  }
}
say ""
say "Clock gates in ns: the arrival at each gate's clock pin, and the registers of its branch with the"
say "earliest and latest of their arrivals. Gates behind a gate count in their own branch."
say [format "%-36s %-26s %8s %9s %6s %8s %8s" gate unit "at gate" registers gates earliest latest]
foreach row [lsort -index 0 $gate_rows] {
  lassign $row gate_name unit at_gate count nested first last
  say [format "%-36s %-26s %8.3f %9d %6d %8s %8s" $gate_name $unit $at_gate $count $nested $first $last]
}
say ""

# verdicts
judge [expr {$insertion <= $insertion_limit}] \
  [format "insertion delay %.3f ns from the pad at the %s corner, target at most %.1f ns" $insertion $corner $insertion_limit]
judge [expr {$skew <= $skew_limit}] \
  [format "skew %.3f ns at the %s corner with internal delays, target at most %.1f ns" $skew $corner $skew_limit]
if {[llength $unloaded] == 0} {
  judge 1 "clock buffers and inverters: $clock_cells on the clock nets, each with a load"
}
foreach cell $unloaded {
  judge 0 "clock buffer or inverter $cell drives nothing"
}
judge [expr {$outside == 0}] \
  "internal delays read inside the Liberty tables at [expr {[llength $memory_rows] - $outside}] of [llength $memory_rows] SRAM clock pins"
finish
