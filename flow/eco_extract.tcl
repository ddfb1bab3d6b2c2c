# Extracted parasitics of a routed database, written as SPEF, in a session
# of its own
# extract_parasitics rewrites the wires that it reads without the router's
# patches (top run 16: from 21,553 patch rectangles to 1,789), so an ECO that
# keeps the routed wires reads its parasitics from this file and never
# extracts in its own session. Nothing is written back to the database.

read_db $::env(RMR_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RMR_SPEF_OUT)
