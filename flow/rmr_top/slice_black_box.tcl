# The slice instances carry SKID_DEPTH at its default, which the slice's
# Liberty view has no place for, so it is dropped from the netlist.
setparam -unset SKID_DEPTH t:rmr_slice
