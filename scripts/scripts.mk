include scripts/sim.mk
include scripts/timing.mk
