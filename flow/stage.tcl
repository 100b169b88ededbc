# Loading and saving the layout between stages

source flow/settings.tcl
file mkdir $report_dir

# A case from tests/cases changes the design at a named step, so that the checks of the stage
# can be seen to fail on that fault.
proc apply_case {step} {
  if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
    set ::case_step $step
    source $::env(LAYOUT_CASE)
  }
}

apply_case settings

proc read_timing_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_timing_views
  read_db $::layout_dir/$name.odb
  read_constraints $::sdc_file
  source $::rc_file
}

# Every object query in the constraints must match something. The timer alone only warns and
# drops the constraint, so a name that synthesis or the layout changed would go unnoticed.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set found [::loose_%1$s {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$status} {
    error "constraints $file: $message"
  }
}

proc fail_on {what faults} {
  if {[llength $faults] == 0} {
    puts "$what: clean"
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  error "$what: [llength $faults] faults, the first [lindex $faults 0]"
}

# The timer's check prints the objects of a finding indented under its heading. A finding that
# lists no object fails too, so a change of that layout cannot pass unseen.
proc check_constraints {report} {
  set faults {}
  set out [open $report w]
  foreach check $::constraint_checks {
    tee -variable found -quiet [list check_setup -verbose $check]
    puts $out "$check\n$found"
    set allowed [expr {[dict exists $::constraint_allowed $check] ? [dict get $::constraint_allowed $check] : {}}]
    set listed 0
    foreach line [split $found \n] {
      if {![regexp {^\s+(\S.*)$} $line -> object]} {
        continue
      }
      incr listed
      if {[string trim $object] ni $allowed} {
        lappend faults "$check [string trim $object]"
      }
    }
    if {$listed == 0 && [string trim $found] ne ""} {
      lappend faults "$check [string trim $found]"
    }
  }
  close $out
  fail_on "constraint check" $faults
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid != 0} {
        lappend faults "$name is off the [microns $grid] um manufacturing grid"
        break
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[string compare $name [$other getName]] < 0 && [$other isPlaced]
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  fail_on "macro placement ([llength $macros] macros)" $faults
}

# supply pins after the global connections
proc check_supplies {} {
  global_connect
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  fail_on "supply pins" $faults
}

# worst and total slack by clock group
proc report_groups {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %10s %10s %10s  %s" group setup_wns setup_tns hold_wns hold_tns worst_setup_endpoint]
  dict for {name groups} $::timing_groups {
    set row [list $name]
    set worst_end ""
    foreach delay {max min} {
      set worst ""
      set total 0.0
      foreach group $groups {
        set paths [find_timing_paths -path_group [list $group] -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            if {$delay eq "max"} {
              set worst_end [get_full_name [get_property $path endpoint]]
            }
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
      }
      if {$worst eq ""} {
        lappend row - [format %.3f $total]
      } else {
        lappend row [format %.3f $worst] [format %.3f $total]
      }
    }
    puts $out [format "%-10s %10s %10s %10s %10s  %s" {*}$row $worst_end]
  }
  close $out
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
