# Top before global routing

source $::env(FLOW_DIR)/grt_pre.tcl

# M6 and M7 keep 15% of their tracks in reserve in place of the platform's
# 25%. They carry under 9% of their capacity at the top, and the last
# overflow of top run 10 was one M6 track at a slice's spine edge, where the
# slice pins stand 0.126 um apart.
set_global_routing_layer_adjustment M6-M7 0.15
