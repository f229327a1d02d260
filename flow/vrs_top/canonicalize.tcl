# SLICE INSTANCES
# The front end gives each black-box slice the last value of the slice's bank
# loop variable as a parameter. The slice has no parameters, and a netlist with
# one does not link against the slice abstract, so it is removed.
setparam -unset k t:vrs_slice
