# Synthesis with stages for the equivalence checker

# Pass -stages to every synthesize call of the flow's own script, which the stages leave unchanged.
rename synthesize flow_synthesize
proc synthesize {args} { flow_synthesize {*}$args -stages $::env(EQUIV_STAGES) }

source tools/synth.tcl
