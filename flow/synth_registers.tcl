# ============================================================================
# synth_registers.tcl : flip-flops kept apart and named as in the RTL
# ============================================================================

# Registers marked keep
# The attribute sits on the RTL variable, so it is copied to the flip-flop
# that drives it. Only a flip-flop that carries keep escapes the merge of
# registers with the same next state.
setattr -set keep 1 a:keep {%ci1:+$dff,$adff,$sdff,$aldff,$dffe,$adffe,$sdffe,$sdffce,$aldffe,$dffsr,$dffsre[Q]} a:keep %d

# Arrays marked mem2reg
# Mapped here, ahead of the memory passes of synthesis, so that every entry
# is a register of its own under its RTL index.
memory_collect a:mem2reg
memory_map a:mem2reg
