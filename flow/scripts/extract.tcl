source flow/scripts/common.tcl

# Extraction in a session of its own. OpenRCX rewrites the routed wires of the database that it
# reads (the router's patches become diagonal segments, which the router then rejects with
# DRT-1010), so a stage that goes on routing reads the SPEF written here instead.
set odb_file $::env(EXTRACT_ODB)
set spef_file $::env(EXTRACT_SPEF)
read_kit
read_db $odb_file
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
