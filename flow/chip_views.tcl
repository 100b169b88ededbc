# Abstract and netlists of the routed chip for hand-off

source flow/settings.tcl

set view_dir [setting_from_env VIEW_DIR $layout_dir/../handoff/work]
file mkdir $view_dir
read_db $layout_dir/final.odb

# abstract
# Every layer that the layout uses is blocked over the die. The pins are cut out of these
# obstructions afterwards, because the bond pad under each pin is blocked too.
write_abstract_lef -bloat_occupied_layers $view_dir/abstract.lef

# netlists
# Cells that have no signal pin (core fill, pad fillers and corners) hold no logic and are left
# out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view_dir/$top_module.v
write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/${top_module}_power.v
