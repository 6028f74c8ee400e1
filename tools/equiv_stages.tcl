# The synthesis script runs unchanged, with its one synthesize call also writing the inner stages that
# guide the equivalence checker. They do not change the netlist.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
}

source $::env(EQUIV_SYNTH_SCRIPT)
