# Simulator start of the clock gating check

# Start every register and latch at one, as sign-off's netlist runs also do.
# From poppy's four-state start the workload fails on the netlist, because the
# lanes' good frame counters read back as x.
CLOCK_GATING_SIM_START := -initreg 1
