# Power of a routed layout by kind and by unit, at the typical corner

source flow/settings.tcl

set def_file [setting_from_env POWER_DEF $layout_dir/final.def]
set spef_file [setting_from_env POWER_SPEF ""]
set activity_file [setting_from_env POWER_ACTIVITY ""]
set compare_file [setting_from_env POWER_COMPARE ""]
set report_file [setting_from_env POWER_REPORT ""]
set work_dir [setting_from_env POWER_WORK $report_dir/power]
set annotated_floor 90.0
set compare_tolerance 0.5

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

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Internal, switching and leakage power of one instance in W
proc instance_power {inst} {
  return [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
}

# inputs
foreach {input file} [list layout $def_file parasitics $spef_file activity $activity_file constraints $sdc_file] {
  if {$file eq "" || ![file readable $file]} {
    give_up "cannot read the $input file '$file'"
  }
}
if {$compare_file ne "" && ![file readable $compare_file]} {
  give_up "cannot read the sign-off report '$compare_file'"
}

# typical views
# The pad Liberty is the kit's own, as the sign-off configuration names it for this corner.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set libraries [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend libraries $sram_dir/lib/[$master getName]_typ_1p20V_25C.lib
    }
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    give_up "no typical view: cannot read $library"
  }
}

# The kit times an SRAM's read data from its clock as a register's output, and the timer then
# carries no activity to the read data pins, so their nets would keep none whatever the workload
# says. Each SRAM view is therefore read from a copy in which those arcs are combinational, as
# sign-off reads them. They are the only rising_edge arcs of the views.
file mkdir $work_dir
foreach library $libraries {
  if {[string match $sram_dir/* $library]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set library $work_dir/[file tail $library]
    set channel [open $library w]
    puts -nonewline $channel [regsub -all {timing_type\s*:\s*rising_edge} $text {timing_type : combinational}]
    close $channel
  }
  read_liberty $library
}

# layout and board
# Only the board's drivers and loads are taken from the constraints at first. Their clocks and
# case analysis would replace the workload's activity on clock and test pins with their own.
read_def $def_file
set channel [open $sdc_file]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command] || [string match {*\\} $line]} {
    continue
  }
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $command]} {
    uplevel #0 $command
  }
  set command ""
}
close $channel
read_spef $spef_file

# activity
# The workload's file holds one array entry a pin, named like the pin with dots for slashes,
# with transitions per second and the share of time high.
set activity {}
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^set\s+"?[^\s(]+\((.+)\)"?\s+\{(\S+)\s+(\S+)\}\s*$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $channel

set pin_groups {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {/ .} [plain_name $pin]]
  if {[dict exists $activity $name]} {
    dict lappend pin_groups [dict get $activity $name] $pin
  }
}
set port_groups {}
foreach port [all_inputs] {
  set name [plain_name $port]
  if {[dict exists $activity $name]} {
    dict lappend port_groups [dict get $activity $name] $port
  }
}
dict for {value pins} $pin_groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
dict for {value ports} $port_groups {
  lassign $value density duty
  set_power_activity -input_ports $ports -density [expr {$density * 1e-9}] -duty $duty
}

# annotation
# The pins that the power computation uses are the signal pins on a net of every cell that has
# a Liberty view.
set used_pins 0
set annotated_pins 0
set cells [get_cells *]
foreach inst $cells {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr used_pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated_pins
    }
  }
}
if {$used_pins == 0} {
  give_up "no pin of $def_file has a Liberty view"
}
set annotated_share [expr {100.0 * $annotated_pins / $used_pins}]
set annotation_text [format "%s of %s pins used by the power computation (%.1f %%)" \
  $annotated_pins $used_pins $annotated_share]
if {$annotated_share < $annotated_floor} {
  give_up "the activity file annotates $annotation_text, under $annotated_floor %"
}

# power of every cell
set names {}
foreach inst $cells {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    continue
  }
  set name [plain_name $inst]
  lappend names $name
  set power($name) [instance_power $inst]
  set layout_inst($name) [sta::sta_to_db_inst $inst]
}

# register clock pins
# Input pin internal power grows in step with the pin's own activity, so the registers are priced
# again with twice the activity on their clock pins, and the difference is that of the clock
# pins. The outputs' internal power shares out over clock and reset by their activity, and the
# resets' few edges leave those shares as they were.
set registers {}
set clock_pin_groups {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    continue
  }
  lappend registers $inst
  lassign [get_property $pin activity] density duty
  dict lappend clock_pin_groups [list $density $duty] $pin
}
dict for {value pins} $clock_pin_groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {2.0 * $density * 1e-9}] -duty $duty
}
set registers [lsort -unique $registers]
foreach inst $registers {
  set name [plain_name $inst]
  set doubled [lindex [instance_power $inst] 0]
  set clock_pin($name) [expr {$doubled - [lindex $power($name) 0]}]
}
dict for {value pins} $clock_pin_groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}

# clock network
# A cell whose output carries a clock of the functional constraints, with propagated clocks, is
# a clock cell, as sign-off groups it. The read data arcs of the SRAM copies would carry the
# clock on into the logic, so they are disabled here, and the clock stops at the memories as it
# does with the kit's views.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach inst $cells {
  if {[get_property $inst is_memory]} {
    set_disable_timing [get_pins -of_objects $inst -filter "direction==output"]
  }
}
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [plain_name [get_cells -of_objects $pin]] 1
  }
}

# kinds
set kind_order {clock_pins registers clock_tree clock_gates logic physical srams pads}
set kind_titles {
  clock_pins  "register clock pins"
  registers   "registers, other"
  clock_tree  "clock tree cells"
  clock_gates "clock gates"
  logic       "logic"
  physical    "decaps and diodes"
  srams       "SRAMs"
  pads        "pads"
}
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
foreach inst $registers {
  set register([plain_name $inst]) 1
}
foreach inst $cells {
  set name [plain_name $inst]
  if {![info exists power($name)]} {
    continue
  }
  set master [$layout_inst($name) getMaster]
  if {[$master isBlock]} {
    set kind($name) srams
  } elseif {[$master isPad]} {
    set kind($name) pads
  } elseif {[info exists register($name)]} {
    set kind($name) registers
  } elseif {[dict exists $clock_cells $name] && [get_property $inst is_clock_gate]} {
    set kind($name) clock_gates
  } elseif {[dict exists $clock_cells $name]} {
    set kind($name) clock_tree
  } elseif {[$master getType] in $physical_types} {
    set kind($name) physical
  } else {
    set kind($name) logic
  }
}

# units
# A cell keeps the top-level instance of the hierarchy in its name, with indices folded, so
# that u_core.u_lane* holds all four lanes. Cells that the flow added take the unit of most of
# their loads, or else of their drivers, and clock cells that the flow added form a unit of their own.
proc unit_of_name {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_core"} {
    append unit . [lindex $parts 1]
  }
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  regsub {[0-9]+$} $unit {*} unit
  return $unit
}

set unnamed {}
foreach name $names {
  if {$kind($name) eq "pads"} {
    set unit($name) pads
  } elseif {[set found [unit_of_name $name]] ne ""} {
    set unit($name) $found
  } elseif {$kind($name) in {clock_tree clock_gates}} {
    set unit($name) "clock tree"
  } else {
    lappend unnamed $name
  }
}

foreach name $unnamed {
  set loads {}
  set drivers {}
  foreach iterm [$layout_inst($name) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend [expr {$output ? "loads" : "drivers"}] [string map {\\ {}} [[$other getInst] getName]]
      }
    }
  }
  set neighbours($name) [list $loads $drivers]
}

proc majority_unit {others} {
  set votes {}
  foreach other $others {
    if {[info exists ::unit($other)] && $::unit($other) ni {pads "clock tree"}} {
      dict incr votes $::unit($other)
    }
  }
  if {[dict size $votes] == 0} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

while {1} {
  set left {}
  foreach name $unnamed {
    lassign $neighbours($name) loads drivers
    set found [majority_unit $loads]
    if {$found eq ""} {
      set found [majority_unit $drivers]
    }
    if {$found eq ""} {
      lappend left $name
    } else {
      set unit($name) $found
    }
  }
  if {[llength $left] == [llength $unnamed]} {
    break
  }
  set unnamed $left
}
foreach name $unnamed {
  set unit($name) "top level"
}

# sums in mW
proc add {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0.0 0.0 0.0}
  }
  set sum {}
  foreach total $sums($key) value $values {
    lappend sum [expr {$total + 1e3 * $value}]
  }
  set sums($key) $sum
}

foreach name $names {
  set values $power($name)
  if {[info exists clock_pin($name)]} {
    set pin_part [list $clock_pin($name) 0.0 0.0]
    add by_kind clock_pins $pin_part
    add by_unit_kind [list $unit($name) clock_pins] $pin_part
    set values [lreplace $values 0 0 [expr {[lindex $values 0] - $clock_pin($name)}]]
  }
  add by_kind $kind($name) $values
  add by_kind total $power($name)
  add by_unit $unit($name) $power($name)
  add by_unit_kind [list $unit($name) $kind($name)] $values
  dict incr unit_cells $unit($name)
}
set total [tcl::mathop::+ {*}$by_kind(total)]
lassign $by_kind(total) total_internal total_switching total_leakage
if {$total <= 0.0} {
  give_up "no power found in $def_file"
}

proc kind_total {kind} {
  if {![info exists ::by_kind($kind)]} {
    return 0.0
  }
  return [tcl::mathop::+ {*}$::by_kind($kind)]
}

proc unit_kind_total {unit kinds} {
  set sum 0.0
  foreach kind $kinds {
    if {[info exists ::by_unit_kind([list $unit $kind])]} {
      set sum [expr {$sum + [tcl::mathop::+ {*}$::by_unit_kind([list $unit $kind])]}]
    }
  }
  return $sum
}

# report
say "Power of $top_module at the typical corner (1.20 V, 25 C)"
say ""
say "layout       $def_file"
say "parasitics   $spef_file"
say "activity     $activity_file"
say "annotated    $annotation_text"
say ""
say "By kind, in mW"
say [format "%-22s %10s %10s %10s %10s %7s" kind internal switching leakage total share]
foreach key $kind_order {
  if {![info exists by_kind($key)]} {
    set by_kind($key) {0.0 0.0 0.0}
  }
  lassign $by_kind($key) internal switching leakage
  set sum [kind_total $key]
  say [format "%-22s %10.3f %10.3f %10.3f %10.3f %6.1f%%" [dict get $kind_titles $key] \
    $internal $switching $leakage $sum [expr {100.0 * $sum / $total}]]
}
say [format "%-22s %10.3f %10.3f %10.3f %10.3f %6.1f%%" total $total_internal $total_switching $total_leakage $total 100.0]
lassign $by_kind(pads) pad_internal pad_switching pad_leakage
set core [expr {$total - [kind_total pads]}]
say [format "%-22s %10.3f %10.3f %10.3f %10.3f %6.1f%%" "core (total - pads)" \
  [expr {$total_internal - $pad_internal}] [expr {$total_switching - $pad_switching}] \
  [expr {$total_leakage - $pad_leakage}] $core [expr {100.0 * $core / $total}]]
say ""
say "Registers are the flops and latches that the timer lists as registers. Their clock pins'"
say "internal power is the rise in it when the clock pins' activity is doubled, and the rest of"
say "their power is listed as other. A clock tree cell is any other cell whose output carries a"
say "clock of the functional constraints (buffers, inverters, muxes and delay cells), and a"
say "clock gate such a cell that is an integrated clock gate. Decaps and diodes are the fill,"
say "decap, tap and antenna cells. Logic is every other standard cell."
say ""

set unit_columns {
  "clock pins"  clock_pins
  "regs other"  registers
  "clock"       {clock_tree clock_gates}
  "logic"       {logic physical}
  "SRAMs"       srams
  "pads"        pads
}
set header [format "%-26s %6s" unit cells]
foreach {title kinds} $unit_columns {
  append header [format " %10s" $title]
}
say "By unit, in mW"
say "$header [format "%10s %7s" total share]"
set unit_totals {}
foreach {name values} [array get by_unit] {
  lappend unit_totals [list $name [tcl::mathop::+ {*}$values]]
}
foreach entry [lsort -index 1 -real -decreasing $unit_totals] {
  lassign $entry name sum
  set line [format "%-26s %6d" $name [dict get $unit_cells $name]]
  foreach {title kinds} $unit_columns {
    append line [format " %10.3f" [unit_kind_total $name $kinds]]
  }
  say "$line [format "%10.3f %6.1f%%" $sum [expr {100.0 * $sum / $total}]]"
}
say ""
say "A unit is a top-level instance of the design, with indices folded (u_core.u_lane* holds"
say "four lanes). A cell that the flow added takes the unit of most of its loads, or else of its"
say "drivers. Clock cells that the flow added form the clock tree unit, and what reaches no unit"
say "(spare cells, decaps and fill) stays at the top level."
say ""

say "Highest cells, in mW"
set ranked {}
foreach name $names {
  lappend ranked [list $name [expr {1e3 * [tcl::mathop::+ {*}$power($name)]}]]
}
foreach entry [lrange [lsort -index 1 -real -decreasing $ranked] 0 9] {
  lassign $entry name sum
  say [format "%-56s %-20s %10.3f" $name [dict get $kind_titles $kind($name)] $sum]
}
say ""

# sign-off's figures
# Sign-off groups the registers (clock pins and other) as sequential, clock gates and clock tree
# cells as clock, logic with decaps and diodes as combinational, and the SRAMs as macro. Its
# report's first figures object is the run's own, a flat list of numbers.
if {$compare_file ne ""} {
  set channel [open $compare_file]
  set text [read $channel]
  close $channel
  set figures {}
  if {[regexp {"figures":\s*\{([^{}]*)\}} $text -> listing]} {
    foreach {-> figure value} [regexp -all -inline {"(\w+)":\s*([-+0-9.eE]+)} $listing] {
      dict set figures $figure $value
    }
  }
  set groups [list \
    sequential_power_mw [expr {[kind_total clock_pins] + [kind_total registers]}] \
    clock_power_mw [expr {[kind_total clock_tree] + [kind_total clock_gates]}] \
    combinational_power_mw [expr {[kind_total logic] + [kind_total physical]}] \
    macro_power_mw [kind_total srams] \
    pad_power_mw [kind_total pads] \
    power_mw $total]
  say "Against sign-off, $compare_file, in mW"
  say [format "%-24s %10s %10s %10s" figure here sign-off difference]
  foreach {figure here} $groups {
    if {![dict exists $figures $figure]} {
      give_up "$compare_file has no figure $figure"
    }
    set there [dict get $figures $figure]
    set difference [expr {$there == 0.0 ? 0.0 : 100.0 * ($here - $there) / $there}]
    say [format "%-24s %10.3f %10.3f %9.2f%%" $figure $here $there $difference]
  }
  say ""
}

# verdicts
judge 1 [format "activity annotates %s, at least %.0f %%" $annotation_text $annotated_floor]
if {$compare_file ne ""} {
  set there [dict get $figures power_mw]
  set difference [expr {100.0 * ($total - $there) / $there}]
  judge [expr {abs($difference) <= $compare_tolerance}] [format \
    "total %.3f mW against sign-off's %.3f mW, %+.2f %%, within %.1f %%" $total $there $difference $compare_tolerance]
}
judge 1 [format "total %.3f mW, core %.3f mW, pads %.3f mW" $total $core [kind_total pads]]
finish
