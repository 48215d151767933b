# The first gate of the patch left out
/^gate eco_gate_1 /d
