# Metal-only ECO on the released routed layout: the patch is mapped onto spare cells, and no cell
# is added, removed, moved or resized.

source flow/stage.tcl

set start_db [setting_from_env ECO_START build/pnr/final.odb]
set edits_file [setting_from_env ECO_EDITS eco/revision3.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instance names keep the synthesis escapes of their brackets in the database.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc eco_name {flop_name suffix} {
  regsub -all {[^A-Za-z0-9]+} [regsub {\$_.*$} $flop_name {}] _ base
  set base [string trim $base _]
  return eco_${base}_$suffix
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  return $net
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  return $points
}

# changed nets and pins, for the routing and the record
set changed_nets {}
set removed_pins {}
set log [open $report_dir/eco_edits.txt w]

proc pin_box {iterm} {
  set shapes {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer box
    lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

proc note {args} {
  puts $::log [join $args \t]
}

proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark_changed $old
    lappend ::removed_pins [list [$old getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      {*}[pin_box $iterm]]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  mark_changed $net
  return $net
}

# spares
# A spare inverter is the group's inverter, or a gate of the group wired as one. The entry gives
# the input pin, and the pins that go to the group's tie-high; the other inputs keep their tie-low.
set inverting_spares {
  inv  {input A high {}}
  nor2 {input A high {}}
  nand2 {input A high {B}}
  mux2 {input S high {A0}}
}
set used_spares {}

proc spare_candidates {suffix} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match spare_*_$suffix $name] && [lsearch -exact $::used_spares $name] < 0} {
      lappend found $inst
    }
  }
  return $found
}

proc distance_to {inst points} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set total 0
  foreach point $points {
    lassign $point px py
    incr total [expr {abs($x - $px) + abs($y - $py)}]
  }
  return [expr {$total / max(1, [llength $points])}]
}

# The nearest free spare of one of the kinds, prepared: dont_touch cleared, the used input taken
# off its tie, and pins that must be high moved to the group's tie-high.
proc take_spare {kinds points} {
  set best ""
  set best_distance 0
  foreach {suffix wiring} $kinds {
    foreach inst [spare_candidates $suffix] {
      set distance [distance_to $inst $points]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_wiring $wiring
      }
    }
  }
  if {$best eq ""} {
    error "no free spare of kinds [dict keys $kinds]"
  }
  set name [$best getName]
  lappend ::used_spares $name
  $best setDoNotTouch 0
  set group [join [lrange [split $name _] 0 2] _]
  foreach pin [dict get $best_wiring high] {
    set tie_net [[find_iterm [find_inst ${group}_tiehi] L_HI] getNet]
    $tie_net setDoNotTouch 0
    move_pin [find_iterm $best $pin] $tie_net
  }
  set input [find_iterm $best [dict get $best_wiring input]]
  set tie_net [$input getNet]
  $tie_net setDoNotTouch 0
  mark_changed $tie_net
  lappend ::removed_pins [list [$tie_net getName] $name [dict get $best_wiring input] {*}[pin_box $input]]
  $input disconnect
  note spare $name [[$best getMaster] getName] [format %.1f [expr {double($best_distance) / $::dbu}]]
  return [list $best [dict get $best_wiring input]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Scan data pins that a net reaches directly or through buffers. Repair often buffers the hop to the
# next flop of a chain, and that pin must follow the flop's new Q too.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [concat $found [scan_loads [[output_of $inst] getNet]]]
    }
  }
  return $found
}

# A register whose reset value flips keeps its flop, which then holds the other polarity. One
# spare inverter goes between the old D logic and the D pin, one between the Q pin and the old
# Q net, and the next flop of the scan chain takes the new Q net, so no chain is inverted.
proc flip_register {flop_name} {
  set flop [find_inst $flop_name]
  set d_pin [find_iterm $flop D]
  set q_pin [find_iterm $flop Q]
  set d_net [$d_pin getNet]
  set q_net [$q_pin getNet]

  # The Q side drives the register's loads, so it takes the nearer spare.
  lassign [take_spare $::inverting_spares [net_points $q_net]] q_inverter q_input
  set q_new [new_net [eco_name $flop_name q]]
  move_pin $q_pin $q_new
  foreach iterm [scan_loads $q_net] {
    move_pin $iterm $q_new
    note scan [[$iterm getInst] getName] [$q_new getName]
  }
  [find_iterm $q_inverter $q_input] connect $q_new
  [output_of $q_inverter] connect $q_net
  mark_changed $q_net

  lassign [take_spare $::inverting_spares [concat [net_points $d_net]]] d_inverter d_input
  set d_new [new_net [eco_name $flop_name d]]
  move_pin $d_pin $d_new
  [find_iterm $d_inverter $d_input] connect $d_net
  [output_of $d_inverter] connect $d_new

  note flip $flop_name [$d_inverter getName] [$q_inverter getName]
}

# An OR term into a register's D pin, from a spare AND-OR gate: (A1 and A2) or the old D logic.
proc or_into_register {flop_name a1_net a2_net} {
  set flop [find_inst $flop_name]
  set d_pin [find_iterm $flop D]
  set d_net [$d_pin getNet]
  set a1 [find_net $a1_net]
  set a2 [find_net $a2_net]
  set gate [lindex [take_spare {a21o {input B1 high {}}} [concat [net_points $d_net] [net_points $a1] \
    [net_points $a2]]] 0]
  foreach pin {A1 A2} net [list $a1 $a2] {
    set iterm [find_iterm $gate $pin]
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    mark_changed $tie_net
    lappend ::removed_pins [list [$tie_net getName] [$gate getName] $pin {*}[pin_box $iterm]]
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
  }
  set d_new [new_net [eco_name $flop_name d]]
  move_pin $d_pin $d_new
  [find_iterm $gate B1] connect $d_net
  [output_of $gate] connect $d_new
  note or $flop_name [$gate getName] $a1_net $a2_net
}

# the edits
source $edits_file

# Every spare gate that is used must have no input left on a tie-low that it needs as a signal.
foreach name $used_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "spare $name has its pin [[$iterm getMTerm] getName] open"
    }
  }
}
close $log

# The spares' tie nets are held again, so that no later repair takes the unused spares.
foreach net [$block getNets] {
  if {[string match spare_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# changed nets and removed pins for the routing stage
set out [open $report_dir/eco_nets.txt w]
foreach name [lsort $changed_nets] {
  puts $out $name
}
close $out
# Pin boxes tell the routing stage which piece of an old wire served which pin.
set out [open $report_dir/eco_pins.txt w]
foreach entry $removed_pins {
  puts $out [join [linsert $entry 3 removed] \t]
}
foreach name [lsort $changed_nets] {
  foreach iterm [[find_net $name] getITerms] {
    puts $out [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] kept {*}[pin_box $iterm]] \t]
  }
}
close $out

save_stage edited
puts "eco: [llength $used_spares] spares used, [llength $changed_nets] nets changed"
puts [exec cat $report_dir/eco_edits.txt]
