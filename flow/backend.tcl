# Modes, corners and reports of the stages after placement

source flow/stage.tcl

set shift_sdc_file [setting_from_env LAYOUT_SHIFT_SDC constraints/kumara_shift.sdc]

set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# Options that only the router in use knows are kept with the other tool files. Without them
# every stage runs on OpenROAD's own commands.
set tree_options {}
set hook_file [setting_from_env LAYOUT_HOOKS ""]
if {$hook_file ne ""} {
  source $hook_file
}

# Both modes are timed in one session, each at the slow and the fast corner, so every repair
# sees the scan shift paths too. Setup is judged at the slow corner and hold at both.
set modes {func shift}

proc read_modes {} {
  set_mode func
  read_sdc $::sdc_file
  set_mode shift
  read_sdc $::shift_sdc_file
  set_mode func
}

proc propagate_clocks {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc open_modes {name} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $::layout_dir/$name.odb
  read_modes
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  source $::rc_file
  set_mode func
}

# Worst slack, total negative slack and failing endpoints of every path group and mode.
proc report_groups {stage} {
  foreach mode $::modes {
    set name [expr {$mode eq "func" ? $stage : "${stage}_$mode"}]
    set detail $::report_dir/${name}_paths.txt
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 100000 -endpoint_path_count 1 \
      -format end > $detail
    report_checks -path_delay min -scenes [list ${mode}_slow ${mode}_fast] -group_path_count 100000 \
      -endpoint_path_count 1 -format end >> $detail
    summarize_groups $detail $::report_dir/${name}_timing.txt
  }
}

proc summarize_groups {detail summary} {
  set groups {}
  set file [open $detail]
  while {[gets $file line] >= 0} {
    if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> kind check group]} {
      if {![dict exists $groups $group]} {
        dict set groups $group {}
      }
      continue
    }
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      set figures [dict get $groups $group]
      if {![dict exists $figures $check]} {
        dict set figures $check [list $slack 0.0 0]
      }
      lassign [dict get $figures $check] worst total failing
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set figures $check [list $worst $total $failing]
      dict set groups $group $figures
    }
  }
  close $file

  set out [open $summary w]
  puts $out [format "%-14s %9s %10s %6s %9s %10s %6s" group setup_wns setup_tns fail hold_wns hold_tns fail]
  dict for {group figures} $groups {
    set row [format "%-14s" $group]
    foreach check {setup hold} {
      if {[dict exists $figures $check]} {
        lassign [dict get $figures $check] worst total failing
        append row [format " %9.3f %10.3f %6d" $worst $total $failing]
      } else {
        append row [format " %9s %10s %6s" - - -]
      }
    }
    puts $out $row
  }
  close $out
  puts "$summary:"
  puts [exec cat $summary]
}

# Flops that the core clock reaches through buffers, inverters and clock gates, on its rising
# edge or, with edge fall, on its falling edge. The forwarded clock flop is the one falling-edge
# sink, and its clock pin also carries out_clk, whose later edge would be read as its arrival.
proc core_clock_sinks {{edge rise}} {
  set sinks {}
  set nets [list [list [[[signal_pad core_clk] findITerm p2c] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[regexp {^sg13g2_buf_} $master_name]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_} $master_name]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[regexp {^sg13g2_(s?lgcp)_} $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [list [[$inst findITerm GCLK] getNet] $inverted]
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$inverted == ($edge eq "fall")} {
          lappend sinks $iterm
        }
      }
    }
  }
  return $sinks
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc rise_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Internal delay of each memory clock pin: the middle of the setup and hold window of the
# address and data pins that it clocks, from the slow Liberty at this layout's slews. A clock pin
# that has no tree yet is read at clock_slew.
proc memory_internal_delays {{clock_slew ""}} {
  set request {}
  foreach memory [get_cells -filter "is_memory==1" *] {
    set instance [get_full_name $memory]
    set master [get_property $memory ref_name]
    foreach pin [get_pins -of_objects $memory -filter "direction==input"] {
      if {[sta::pin_sim_logic_value $pin] ne "X"} {
        continue
      }
      set port [get_property $pin lib_pin_name]
      if {[get_property [lindex [get_lib_pins $master/$port] 0] is_clock]} {
        set slew [expr {$clock_slew eq "" ? [get_property $pin slew_max_rise] : $clock_slew}]
        lappend request "clock $instance $master $port $slew"
      } else {
        lappend request "pin $instance $port [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
      }
    }
  }
  set memory_libs [lsearch -all -inline $::slow_libs *RM_IHPSG13_*]
  set answer [exec python3 scripts/sram_internal_delay.py {*}$memory_libs << [join $request \n]]
  set delays {}
  foreach line [split $answer \n] {
    lassign $line instance port start end delay
    dict set delays $instance/$port $delay
  }
  return $delays
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Core clock arrivals at the slow corner: the registers' spread and each memory pin. Insertion
# delay counts from the clock pad's outside pin, since the board's driver and the bond pad wire
# lie ahead of it.
proc report_clock_arrivals {stage} {
  set pad_pin [get_pins [[signal_pad core_clk] getName]/pad]
  set pad_arrival [get_property $pad_pin arrival_max_rise]
  set arrivals {}
  foreach iterm [core_clock_sinks] {
    lappend arrivals [rise_arrival $iterm]
  }
  set count [llength $arrivals]
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]

  set out [open $::report_dir/${stage}_clock.txt w]
  puts $out [format "registers %d: earliest %.3f mean %.3f latest %.3f ns" $count $earliest $mean $latest]
  puts $out [format "%-44s %-6s %8s %8s %8s" memory pin arrival internal sum]
  set delays [memory_internal_delays]
  foreach iterm [memory_clock_pins] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set arrival [rise_arrival $iterm]
    set delay [dict get $delays [get_full_name [pin_of $iterm]]]
    set sum [expr {$arrival + $delay}]
    set earliest [expr {min($earliest, $sum)}]
    set latest [expr {max($latest, $sum)}]
    puts $out [format "%-44s %-6s %8.3f %8.3f %8.3f" [$inst getName] $pin $arrival $delay $sum]
  }
  puts $out [format "skew over registers and memory pins %.3f ns, insertion delay %.3f ns from the pad" \
    [expr {$latest - $earliest}] [expr {$latest - $pad_arrival}]]
  close $out
  puts [exec cat $::report_dir/${stage}_clock.txt]
}
