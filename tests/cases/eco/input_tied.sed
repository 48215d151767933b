# The first input of the first gate tied low
s/^\(gate eco_gate_1 [A-Z0-9]* [A-Z0-9]*=\)[^ ]*/\1CONST0/
