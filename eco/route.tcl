# Routing of the changed nets on Metal1 to Metal3, every other wire held

source flow/settings.tcl

set plan_file $layout_dir/reports/eco_plan.tsv
set threads [setting_from_env ROUTE_THREADS 4]
set input_def [setting_from_env ECO_ROUTE_DEF $layout_dir/scratch.def]
set output_def [setting_from_env ECO_ROUTE_OUT $layout_dir/scratch_routed.def]
set pass [setting_from_env ECO_ROUTE_PASS rerouted]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]

# routing plan
set actions {}
set file [open $plan_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name action - - - - - - open anchor
  dict set actions $name $action
  dict set keep_pins $name [concat [split $open " "] [list $anchor]]
}
close $file

# Held wire becomes special wire of its own net, which the router keeps as it is and routes
# around. The first pass routes every net that is routed anew. Each joined net then has a pass of
# its own, in which its old wire is held the same way and only its open pins are routed, to one
# pin of that wire.
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$shape getViaXY]
      odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
set routed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set action [expr {[dict exists $actions $name] ? [dict get $actions $name] : "held"}]
  if {$pass eq "rerouted" && $action eq "rerouted"} {
    lappend routed_nets $net
  } elseif {$pass eq $name} {
    lappend routed_nets $net
    hold_wire $net
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[lsearch -exact [dict get $keep_pins $name] $pin] < 0} {
        $iterm disconnect
      }
    }
  } else {
    incr held_shapes [hold_wire $net]
    $net setSpecial
    incr held_nets
  }
}
if {[llength $routed_nets] == 0} {
  error "pass $pass has no net to route"
}
puts "held $held_nets nets with $held_shapes shapes, routing [llength $routed_nets] nets"

# route
set_routing_layers -signal Metal2-Metal3
global_route -guide_file $layout_dir/eco_route.guide -verbose
set_thread_count $threads
set drc_report $report_dir/eco_route_drc_[regsub -all {[^A-Za-z0-9]+} $pass _].rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 \
  -top_routing_layer Metal3 -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
puts "eco routing pass $pass: [llength $routed_nets] nets, $violations violations"
if {$violations > 0} {
  error "the router left $violations violations"
}

foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] was not routed"
  }
}
# Only the new wires leave this session, so the held copies are dropped before the DEF is written.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $output_def
