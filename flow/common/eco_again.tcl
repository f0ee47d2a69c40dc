# Second timing ECO

# Repair what the first round's routing left, once more on extracted wires
set eco_input 5_3_eco
set eco_output 5_4_eco
source [file join [file dirname [file normalize [info script]]] eco.tcl]
