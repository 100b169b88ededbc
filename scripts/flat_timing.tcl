# Flat timing of the routed chip in one mode at one corner, with the sign-off extraction

source flow/settings.tcl

set mode [setting_from_env TIMING_MODE func]
set corner [setting_from_env TIMING_CORNER slow]
set database [setting_from_env TIMING_DB $layout_dir/final.odb]
set constraints [setting_from_env TIMING_SDC constraints/kumara_$mode.sdc]
set spef_file [setting_from_env TIMING_SPEF ""]
set report_file [setting_from_env TIMING_REPORT ""]

set report_lines {}
set failures 0

proc say {line} {
  puts $line
  lappend ::report_lines $line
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
  incr ::failures
  say "FAIL $text"
  finish
}

# corners
# The pad views are the kit's own, which the sign-off configuration names for each corner. The
# platform's copies of them differ. The kit has its memories' fast view at -55 C only.
set corner_views {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  give_up "no corner $corner, only [join [dict keys $corner_views] {, }]"
}
lassign [dict get $corner_views $corner] corner_name cell_view pad_view memory_view

# port groups of each mode
# Each group is a name, the direction and the ports. Every group must have a timed path.
set port_groups {
  func {
    link0 in {lnk0_frame lnk0_data[*]}
    link1 in {lnk1_frame lnk1_data[*]}
    link2 in {lnk2_frame lnk2_data[*]}
    link3 in {lnk3_frame lnk3_data[*]}
    out_data out {out_data[*]}
    spi_mosi in {spi_mosi}
    spi_cs_n in {spi_cs_n}
    spi_miso out {spi_miso}
  }
  shift {
    scan_in in {lnk0_data[*] lnk1_data[0]}
    scan_en in {scan_en}
    scan_out out {out_data[*]}
  }
}
if {![dict exists $port_groups $mode]} {
  give_up "no mode $mode, only [join [dict keys $port_groups] {, }]"
}

# views
set libraries [list \
  $platform_dir/lib/$cell_view.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_view.lib \
  $sram_dir/lib/${calibration_master}_$memory_view.lib \
  $sram_dir/lib/${lane_store_master}_$memory_view.lib]
foreach file [concat $libraries [list $database $constraints $spef_file]] {
  if {$file eq "" || ![file readable $file]} {
    give_up "cannot read '$file'"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

# constraints
read_sdc $constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
# The port nets have no wire and no entry in the extraction, so they are counted and left to the
# pad pins' own capacitance. Any other loaded net without parasitics stops the report.
read_spef $spef_file
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set bare {}
foreach name [lmap line [split $listing \n] {string trim $line}] {
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    dict set bare [get_full_name $net] 1
  }
}
set port_nets 0
foreach net [dict keys $bare] {
  if {[llength [get_ports -quiet $net]] != 1} {
    give_up "$spef_file has no parasitics for the loaded net $net"
  }
  incr port_nets
}

say "Flat timing of $top_module, mode $mode, corner $corner ($corner_name)"
say ""
say "database     $database"
say "constraints  $constraints"
say "parasitics   $spef_file"
say "libraries    [join [lmap library $libraries {file tail $library}] {, }]"
say "unannotated  $port_nets port nets, timed with the pad pins' capacitance"
say ""

# endpoints
# The timer's path objects go stale at its next search, so each is read at once into a record of
# slack (ns), group, check, start and end. There is one record for each endpoint and group, so a
# register that two clocks reach counts in both groups. Names with a space ("path delay") are
# written with an underscore.
proc records {args} {
  set found {}
  foreach path_end [sta::find_timing_paths {*}$args] {
    lappend found [list [sta::time_sta_ui [$path_end slack]] [$path_end path_group_name] \
      [string map {{ } _} [$path_end check_role]] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
  return [lsort -real -index 0 $found]
}

proc path_text {record side} {
  lassign $record slack group role from to
  sta::redirect_string_begin
  report_checks -path_delay $side -path_group $group -from $from -to $to \
    -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s+-?[0-9.]+\s+slack} $text]} {
    give_up "no path report from $from to $to"
  }
  return $text
}

set ends {}
foreach side {max min} {
  dict set ends $side [records -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength [dict get $ends $side]] == 0} {
    give_up "no timed path for the $side check"
  }
}

# path groups
say "Path groups in ns. TNS sums the negative slack of every endpoint of the group."
say [format "%-6s %-6s %-16s %10s %8s %10s %10s" key check group endpoints failing wns tns]
foreach {side check} {max setup min hold} {
  set groups {}
  foreach record [dict get $ends $side] {
    lassign $record slack group
    dict lappend groups [string map {{ } _} $group] $slack
  }
  foreach group [lsort [dict keys $groups]] {
    set slacks [dict get $groups $group]
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    say [format "%-6s %-6s %-16s %10d %8d %10.3f %10.3f" group $check $group [llength $slacks] [llength $negative] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$negative]]
  }
}
say ""

foreach {side check} {max setup min hold} {
  say [format "%-6s %-6s %10.4f" worst $check [lindex [dict get $ends $side] 0 0]]
}
say ""

# port budgets
# The external delay is read from the path as the timer reports it, so it is the one in force. The
# report subtracts an output delay from the required time, so its sign is turned back to the SDC's.
say "Ports in ns: worst path of each group and check, with the external delay that it meets."
say [format "%-6s %-6s %-9s %-3s %-13s %9s %9s  %s" key check group dir role external slack "from -> to"]
set details {}
foreach {group direction patterns} [dict get $port_groups $mode] {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    give_up "no port matches $patterns"
  }
  set filter [expr {$direction eq "in" ? "-from" : "-to"}]
  set kind [expr {$direction eq "in" ? "input" : "output"}]
  foreach {side check} {max setup min hold} {
    set found [records $filter $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      give_up "no timed $check path for $group ($patterns)"
    }
    set record [lindex $found 0]
    lassign $record slack path_group role from to
    set text [path_text $record $side]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+\\S+\\s+(\[v^\]\\s+)?$kind external delay" $text -> external]} {
      give_up "the $check path of $group shows no $kind external delay"
    }
    if {$direction eq "out"} {
      set external [expr {$external == 0 ? 0.0 : -$external}]
    }
    say [format "%-6s %-6s %-9s %-3s %-13s %9.3f %9.3f  %s -> %s" port $check $group $direction $role $external $slack $from $to]
    lappend details "$check of $group" $text
  }
}
say ""

# worst paths
set path_count 5
say "Worst endpoints in ns"
say [format "%-6s %-6s %-4s %9s %-13s %-16s  %s" key check rank slack role group "from -> to"]
foreach {side check} {max setup min hold} {
  set rank 0
  foreach record [lrange [dict get $ends $side] 0 [expr {$path_count - 1}]] {
    lassign $record slack group role from to
    incr rank
    say [format "%-6s %-6s %-4d %9.3f %-13s %-16s  %s -> %s" path $check $rank $slack $role [string map {{ } _} $group] $from $to]
  }
  lappend details "worst $check" [path_text [lindex [dict get $ends $side] 0] $side]
}
say ""

foreach {title text} $details {
  say "Path: $title"
  say [string trimright $text]
  say ""
}
finish
