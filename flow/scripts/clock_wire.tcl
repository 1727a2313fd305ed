# The platform estimates clock wires at 51 ohm/um. The tree is routed on M2
# to M6, and the M5 values predict the routed arrivals best: the estimate is
# then about 58 ps late at SS against the extracted tree, but its spread over
# the registers is within 5 ps of the extracted one.
set_wire_rc -clock -layer M5
