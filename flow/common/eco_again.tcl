# Second timing ECO

# Repair what the first round's routing left, once more on extracted wires. Repair only real setup misses here:
# against the 0.5 ns margin, one endpoint 7 ps short of it drew 1,592 buffers from the repair at the top and lost
# 56 ps, where the first round had brought a miss of 1 ns to within the margin with eleven cells.
set eco_input 5_3_eco
set eco_output 5_4_eco
set eco_setup_margin 0.0
source [file join [file dirname [file normalize [info script]]] eco.tcl]
