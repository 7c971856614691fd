source [file dirname [info script]]/load.tcl

# Extraction of a routed database in a session of its own: extraction drops
# the router's patches from the database that it reads, so a stage that
# routes again after it reads the parasitics from this file instead.
read_db $top_build/$::env(EXTRACT_IN).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $top_build/$::env(EXTRACT_OUT).spef
