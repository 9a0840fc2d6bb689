# STAGE TIMING
# The flow's own timing reports scale the capacitance of extracted wires to the corner, by the
# spread of the kit's other rule sets, as sign-off does with the nominal rules.
SLOW_CAPACITANCE_SCALE = 1.12
FAST_CAPACITANCE_SCALE = 0.88
