# Layout case: the memories' array supply left out of the global connections
# Expected: VDDARRAY! is unconnected

if {$::case_step ne "settings"} {
  return
}
dict set ::supply_pins VDD {^VDD$ ^VDD!$ ^vdd$}
