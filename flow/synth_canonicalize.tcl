# ============================================================================
# synth_canonicalize.tcl  Register settings before l1d synthesis
# ============================================================================

# ----------------------------------------------------------------------------
# Constant register bits
# ----------------------------------------------------------------------------
# p3_word[25] (IN_BUFFER) loads a constant 1 and has no reset. Yosys replaces
# such a bit by its constant, because its power-up value is undefined, and the
# register-by-register proof against the RTL then finds no partner for it. An
# init value other than the constant keeps the flop. No ASAP7 flop takes an
# init value, and synth.mk drops the attribute from the netlist.
setattr -set init 28'bxx0xxxxxxxxxxxxxxxxxxxxxxxxx l1d_pipe*/w:p3_word
