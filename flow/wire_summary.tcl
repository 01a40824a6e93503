# the DEF of a routed database, whose NETS section flow/eco_wires.py reads
# to tell which nets the ECO route left exactly as they were
source flow/load.tcl
read_db $results/$::env(WIRE_DATABASE)
write_def $::env(WIRE_DEF)
