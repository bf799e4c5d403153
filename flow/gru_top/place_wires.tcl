# Placement wire length bound

# Repeat the wires that the resize step's repair left longer than
# PLACE_MAX_WIRE_LENGTH
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) -verbose
