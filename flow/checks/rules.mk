# Project checks outside sign-off

CHECKS := build/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_RTL ?= rtl

XCHECK_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_SRAMS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_TILE_RTL := $(XCHECK_RTL)/common/nbf_pkg.sv $(XCHECK_RTL)/common/nbf_clock_gate.sv \
  $(sort $(wildcard $(XCHECK_RTL)/tile/*.sv))
XCHECK_TOP_RTL := $(XCHECK_TILE_RTL) $(XCHECK_RTL)/common/nbf_sync2.sv $(sort $(wildcard $(XCHECK_RTL)/top/*.sv))

.PHONY: xcheck xcheck-nbf_tile xcheck-numbat_bf nbf_tile-scan-sim check-tm2 nbf_tile-check-tm2 numbat_bf-check-tm2

xcheck: xcheck-nbf_tile xcheck-numbat_bf

# compile and run one four-state bench
# Icarus prints an RTL assertion that fails as ERROR and carries on, so the log is searched too.
# $(call xcheck_run,LEVEL,FILES)
define xcheck_run
	@mkdir -p $(CHECKS)/xcheck
	@echo "xcheck $(1): compiling with iverilog -g2012"
	@iverilog -g2012 -DFUNCTIONAL -o $(CHECKS)/xcheck/$(1).vvp -s $(1)_xcheck_tb $(2) \
	  tests/xcheck/$(1)_xcheck_tb.sv > $(CHECKS)/xcheck/$(1).compile.log 2>&1 || \
	  { grep -v "sorry: \|cannot be synthesized" $(CHECKS)/xcheck/$(1).compile.log | tail -n 20; \
	    echo "xcheck $(1): FAIL, iverilog stopped"; exit 1; }
	@vvp -n $(CHECKS)/xcheck/$(1).vvp | tee $(CHECKS)/xcheck/$(1).log | grep -v '\$$finish called'
	@! grep -q "^ERROR" $(CHECKS)/xcheck/$(1).log || { echo "xcheck $(1): FAIL, an RTL assertion failed"; exit 1; }
	@grep -q "^XCHECK PASS" $(CHECKS)/xcheck/$(1).log || { echo "xcheck $(1): FAIL"; exit 1; }
endef

xcheck-nbf_tile:
	$(call xcheck_run,nbf_tile,$(XCHECK_TILE_RTL) $(XCHECK_CELLS))

xcheck-numbat_bf:
	$(call xcheck_run,numbat_bf,$(XCHECK_TOP_RTL) $(XCHECK_CELLS) $(XCHECK_SRAMS))

# shift through the chains of the final netlist, or of the latest stitched database before it
SCAN_TILE_INPUT ?= $(firstword $(wildcard build/nbf_tile/6_final.v build/nbf_tile/5_route.odb \
  build/nbf_tile/4_cts.odb) build/nbf_tile/3_dpl.odb)

nbf_tile-scan-sim:
	scripts/scan_sim.sh nbf_tile 4 $(SCAN_TILE_INPUT)

# TopMetal2 spacing of the final layouts
check-tm2: nbf_tile-check-tm2 numbat_bf-check-tm2

nbf_tile-check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py --block build/nbf_tile/6_final.gds

numbat_bf-check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py --block $(TOP)/6_final.gds
