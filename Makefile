# Numbat-BF build

# The top's routed results of record were made at 13 threads (run 15's first ECO stage at 14),
# so that is the default; CI passes its own count.
NUM_CORES ?= 13
export NUM_CORES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# yosys-abc hangs with TERM unset or dumb and a long TMPDIR
export TMPDIR := /tmp
export TERM := xterm

# the kit, the flow scripts and the Python with KLayout's module where the machine's EDA image
# puts them, unless the environment names others
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all ci signoff
# Build the tile first, its abstract, timing views and GDS, then the top, whose stages read
# them but never start the tile's flow. Each step is a make of its own, so that the top's rules
# are read with the tile's views in place.
all:
	$(MAKE) nbf_tile-abstract nbf_tile-gds
	$(MAKE) numbat_bf-gds
	$(MAKE) handoff

include flow/common/stage.mk
include flow/nbf_tile/rules.mk
-include flow/numbat_bf/rules.mk
-include flow/checks/rules.mk
-include flow/checks/timing.mk
-include flow/checks/channels.mk
-include flow/checks/clock.mk
-include flow/handoff/rules.mk

ci:
	scripts/ci.sh

signoff: all
	scripts/signoff.sh
