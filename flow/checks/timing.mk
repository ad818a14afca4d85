# Flat timing and the top's scan shift

.PHONY: flat-timing flat-timing-latest numbat_bf-scan-sim

# time the top flat with its tiles, from the final layouts of both levels
flat-timing:
	scripts/flat_timing.sh final

# time the top's latest database with its tiles
flat-timing-latest:
	scripts/flat_timing.sh latest

# shift through the top's chains and the tiles' netlists
SCAN_TOP_INPUT ?= $(firstword $(wildcard $(TOP)/6_final.odb $(TOP)/5_route.odb \
  $(TOP)/4_cts.odb) $(TOP)/3_dpl.odb)
SCAN_TOP_TILE ?= build/nbf_tile/6_final.v

numbat_bf-scan-sim:
	scripts/scan_sim_top.sh $(SCAN_TOP_INPUT) $(SCAN_TOP_TILE)
