# Sourced by the flow's synthesis after elaboration (SYNTH_CANONICALIZE_TCL).
# Yosys re-encodes the state registers that it recognizes as state machines (the decision unit's item kind,
# micro-step and state), so the netlist's state flops match no RTL register and the sign-off comparison of the
# RTL with the netlist cannot pair them. Marking every wire "none" keeps the RTL's own state encoding.
setattr -set fsm_encoding {"none"} w:*
