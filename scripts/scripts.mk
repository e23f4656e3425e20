include scripts/sim.mk
