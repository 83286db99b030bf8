# the front end copies the slice's parameter and generate indices onto its black-box instances,
# which the netlist reader refuses, so they are dropped here
setparam -unset LANES -unset b -unset l t:pme_slice
