# gatesyn: the synthesis script again, keeping its inner stages as hints for eqcheck

# -stages leaves the netlist as it is, so this run rebuilds build/syn/kumara_chip.v byte for
# byte and its stages lead the proof from the RTL to that netlist.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::env(SYN_DIR)/stages
}

source $::env(SYNTH_SCRIPT)
