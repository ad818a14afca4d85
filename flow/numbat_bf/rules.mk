# numbat_bf stages

# Release 1.1 is the default top. TOP_RELEASE=1.2 builds release 1.2 (a designed clock
# distribution, the merged window routed through feeder channel B and one repair round) in a
# build folder of its own. The stages up to detailed placement are shared.
TOP_RELEASE ?= 1.1
ifeq ($(TOP_RELEASE),1.2)
TOP := build/numbat_bf_1_2
else ifeq ($(TOP_RELEASE),1.1)
TOP := build/numbat_bf
else
$(error TOP_RELEASE is 1.1 or 1.2, not $(TOP_RELEASE))
endif
export TOP_RELEASE
export TOP_DIR := $(TOP)
TOP_ORFS := $(TOP)/orfs
TOP_RTL := rtl/common/nbf_pkg.sv rtl/common/nbf_clock_gate.sv rtl/common/nbf_sync2.sv \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# The stages read the func constraints only; shift is timed by sign-off and the ECO stage.
TOP_SDC := constraints/numbat_bf_func.sdc
TOP_TCL := flow/numbat_bf/views.tcl flow/numbat_bf/rc.tcl

# Use the tile's abstract once it is built, and the stand-in LEF until then. The stand-in is
# written from the tile's floorplan, which it builds if need be (synthesis and floorplan, well
# under a minute). It has no timing view, so paths into the tiles stay untimed with it.
ifneq ($(wildcard build/nbf_tile/nbf_tile.lef),)
TOP_TILE_VIEWS := build/nbf_tile/nbf_tile.lef build/nbf_tile/nbf_tile_slow.lib build/nbf_tile/nbf_tile_fast.lib
TOP_TILE_STANDIN :=
TOP_TILE_ENV := TILE_LEF=build/nbf_tile/nbf_tile.lef TILE_LIB_SLOW=build/nbf_tile/nbf_tile_slow.lib \
  TILE_LIB_FAST=build/nbf_tile/nbf_tile_fast.lib
else
TOP_TILE_VIEWS := $(TOP)/standin/nbf_tile.lef
TOP_TILE_STANDIN := $(TOP)/standin/nbf_tile.lef
TOP_TILE_ENV := TILE_LEF=$(TOP)/standin/nbf_tile.lef TILE_LIB_SLOW= TILE_LIB_FAST=
endif

# hash the inputs of a top stage, with the tile's views
# The tile's built views are hashed but are no prerequisites, so that a top stage never starts
# the tile's flow.
# $(call top_inputs,STAGE,FILES)
define top_inputs
$(TOP)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $$(wildcard $(TOP_TILE_VIEWS)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "numbat_bf $(1): inputs changed"; fi
endef

.PHONY: numbat_bf-synth numbat_bf-floorplan numbat_bf-place numbat_bf-scan numbat_bf-dpl numbat_bf-standin
.PHONY: numbat_bf-cts numbat_bf-grt-route numbat_bf-grt numbat_bf-route numbat_bf-final numbat_bf-gds numbat_bf-signoff
.PHONY: numbat_bf-congestion numbat_bf-picture numbat_bf-check-floorplan nbf_tile-check-floorplan
numbat_bf-synth: $(TOP)/1_synth.v
numbat_bf-floorplan: $(TOP)/2_floorplan.odb
numbat_bf-place: $(TOP)/3_place.odb
numbat_bf-scan: $(TOP)/3_scan.odb
numbat_bf-dpl: $(TOP)/3_dpl.odb
numbat_bf-cts: $(TOP)/4_cts.odb
numbat_bf-grt-route: $(TOP)/5_grt_route.odb
numbat_bf-grt: $(TOP)/5_grt.odb
numbat_bf-route: $(TOP)/5_route.odb
numbat_bf-final: $(TOP)/6_final.odb
numbat_bf-gds: $(TOP)/6_final.gds
numbat_bf-standin: $(TOP)/standin/nbf_tile.lef

# run one top stage with the tile's views
# $(call top_stage,STAGE,SCRIPT)
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "numbat_bf $(1): running $(2) on $(NUM_CORES) threads"
	@$(TOP_TILE_ENV) $(TIMED) -o $(TOP)/logs/$(1).time $(OPENROAD) $(2) > $(TOP)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(TOP)/logs/$(1).log; echo "numbat_bf $(1): failed, see $(TOP)/logs/$(1).log"; exit 1; }
	@echo "numbat_bf $(1): done in $$(cat $(TOP)/logs/$(1).time)"
endef

# stand-in tile abstract, from the tile's floorplan
$(TOP)/standin/nbf_tile.lef: build/nbf_tile/2_floorplan.odb flow/numbat_bf/standin_tile.tcl
	@mkdir -p $(@D) $(TOP)/logs
	@STANDIN_ODB=$< STANDIN_LEF=$@ $(OPENROAD) flow/numbat_bf/standin_tile.tcl > $(TOP)/logs/standin.log 2>&1 || \
	  { tail -n 20 $(TOP)/logs/standin.log; echo "numbat_bf standin: failed, see $(TOP)/logs/standin.log"; exit 1; }
	@grep "^standin_tile:" $(TOP)/logs/standin.log

# synthesis through ORFS, tiles as black boxes
$(eval $(call hashed_inputs,$(notdir $(TOP)),synth,$(TOP_RTL) flow/numbat_bf/config.mk constraints/numbat_bf_func.sdc))
$(TOP)/1_synth.v: $(TOP)/synth.inputs
	@mkdir -p $(TOP)/logs
	@echo "numbat_bf synth: yosys through ORFS on $(NUM_CORES) threads"
	@rm -rf $(TOP_ORFS)
	@$(TIMED) -o $(TOP)/logs/synth.time $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/numbat_bf/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(NUM_CORES) \
	  do-yosys-canonicalize do-yosys > $(TOP)/logs/synth.log 2>&1 || \
	  { tail -n 30 $(TOP)/logs/synth.log; echo "numbat_bf synth: failed, see $(TOP)/logs/synth.log"; exit 1; }
	@cp $(TOP_ORFS)/results/ihp-sg13g2/numbat_bf/base/1_2_yosys.v $@
	@cp $(TOP_ORFS)/reports/ihp-sg13g2/numbat_bf/base/synth_stat.txt $(TOP)/1_synth.stat
	@echo "numbat_bf synth: done in $$(cat $(TOP)/logs/synth.time)"
	@grep -E "cells$$|Chip area" $(TOP)/1_synth.stat | tail -n 2

# outline, macros, pins, scan flops and power grid
$(eval $(call top_inputs,floorplan,$(TOP)/1_synth.v $(TOP_TILE_STANDIN) $(TOP_SDC) $(TOP_TCL) \
  flow/numbat_bf/floorplan.tcl flow/numbat_bf/pdn.tcl flow/numbat_bf/pin_order.txt))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs
	$(call top_stage,floorplan,flow/numbat_bf/floorplan.tcl)

# global placement
$(eval $(call top_inputs,place,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/place.tcl))
$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(call top_stage,place,flow/numbat_bf/place.tcl)

# scan chains, stitched by location
$(eval $(call top_inputs,scan,$(TOP)/3_place.odb $(TOP_TCL) flow/numbat_bf/scan.tcl))
$(TOP)/3_scan.odb: $(TOP)/scan.inputs
	$(call top_stage,scan,flow/numbat_bf/scan.tcl)

# repair and detailed placement
$(eval $(call top_inputs,dpl,$(TOP)/3_scan.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/detail_place.tcl))
$(TOP)/3_dpl.odb: $(TOP)/dpl.inputs
	$(call top_stage,dpl,flow/numbat_bf/detail_place.tcl)

# clock tree and repair against it
ifeq ($(TOP_RELEASE),1.1)
$(eval $(call top_inputs,cts,$(TOP)/3_dpl.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/clock_slew.tcl flow/numbat_bf/cts.tcl))
$(TOP)/4_cts.odb: $(TOP)/cts.inputs
	$(call top_stage,cts,flow/numbat_bf/cts.tcl)
else
$(eval $(call top_inputs,cts,$(TOP)/3_dpl.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/clock_tree.tcl))
$(TOP)/4_cts.odb: $(TOP)/cts.inputs
	$(call top_stage,cts,flow/numbat_bf/clock_tree.tcl)
endif

# antenna diodes at the tiles and global route
$(eval $(call top_inputs,grt_route,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/route_resources.tcl flow/numbat_bf/global_route.tcl))
$(TOP)/5_grt_route.odb: $(TOP)/grt_route.inputs
	$(call top_stage,grt_route,flow/numbat_bf/global_route.tcl)

# repair against the routed estimate, then route the repaired netlist again
# Release 1.2 routes the changed nets alone, in the repair's session.
ifeq ($(TOP_RELEASE),1.1)
$(eval $(call top_inputs,grt_repair,$(TOP)/5_grt_route.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/grt_repair.tcl))
$(TOP)/5_grt_repaired.odb: $(TOP)/grt_repair.inputs
	$(call top_stage,grt_repair,flow/numbat_bf/grt_repair.tcl)
$(eval $(call top_inputs,grt_reroute,$(TOP)/5_grt_repaired.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/route_resources.tcl flow/numbat_bf/grt_reroute.tcl))
$(TOP)/5_grt_rerouted.odb: $(TOP)/grt_reroute.inputs
	$(call top_stage,grt_reroute,flow/numbat_bf/grt_reroute.tcl)
TOP_GRT_REPAIRED := $(TOP)/5_grt_rerouted.odb
else
$(eval $(call top_inputs,grt_repair,$(TOP)/5_grt_route.odb $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/route_resources.tcl flow/numbat_bf/grt_repair.tcl))
$(TOP)/5_grt_repaired.odb: export GRT_INCREMENTAL := 1
$(TOP)/5_grt_repaired.odb: $(TOP)/grt_repair.inputs
	$(call top_stage,grt_repair,flow/numbat_bf/grt_repair.tcl)
TOP_GRT_REPAIRED := $(TOP)/5_grt_repaired.odb
endif

# antenna repair on the global route, in a session of its own
$(eval $(call top_inputs,grt,$(TOP_GRT_REPAIRED) $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/route_resources.tcl flow/numbat_bf/grt_antennas.tcl))
$(TOP)/5_grt.odb: export GRT_INPUT := $(TOP_GRT_REPAIRED)
$(TOP)/5_grt.odb: $(TOP)/grt.inputs
	$(call top_stage,grt,flow/numbat_bf/grt_antennas.tcl)

# detailed route
$(eval $(call top_inputs,route,$(TOP)/5_grt.odb $(TOP_TCL) flow/numbat_bf/detail_route.tcl))
$(TOP)/5_route.odb: $(TOP)/route.inputs
	$(call top_stage,route,flow/numbat_bf/detail_route.tcl)

# repair the routed top against its own extraction
# Release 1.1 took five rounds, release 1.2 one round and an antenna stage.
ifeq ($(TOP_RELEASE),1.1)
include flow/numbat_bf/eco.mk
TOP_ECO_LAST := $(TOP)/5_eco6.odb
else
include flow/numbat_bf/repair.mk
TOP_ECO_LAST := $(TOP)/5_antenna.odb
endif

# fill, final database, DEF and netlist, from the last repair's database
$(eval $(call top_inputs,final,$(TOP_ECO_LAST) $(TOP_SDC) $(TOP_TCL) flow/numbat_bf/report.tcl \
  flow/numbat_bf/final.tcl))
$(TOP)/6_final.odb: export FINAL_INPUT := $(TOP_ECO_LAST)
$(TOP)/6_final.odb: $(TOP)/final.inputs
	$(call top_stage,final,flow/numbat_bf/final.tcl)
$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb ;

# GDS, streamed by KLayout with the kit's cells and memories and the tile's own GDS
# The .lyt names the LEF files relative to the DEF's folder, so it is written there. A warning
# fails the stream, except for the DEF's placement blockages, which have no layer, and the
# memories' BITKIT cells, which are empty in the kit's own GDS.
TOP_GDS_IN := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(abspath build/nbf_tile/nbf_tile.lef)
# The tile's GDS is hashed here, and is a prerequisite only while it is missing, so that the
# top's stream never restarts the tile's flow. `make` brings the tile's GDS up to date first.
$(TOP)/gds.inputs: $(TOP)/6_final.def FORCE | $(if $(wildcard build/nbf_tile/6_final.gds),,build/nbf_tile/6_final.gds)
	@test -s build/nbf_tile/6_final.gds || { echo "numbat_bf gds: build/nbf_tile/6_final.gds is missing"; exit 1; }
	@md5sum $< build/nbf_tile/6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "numbat_bf gds: inputs changed"; fi
$(TOP)/6_final.gds: $(TOP)/gds.inputs
	@echo "numbat_bf gds: streaming $(TOP)/6_final.def with build/nbf_tile/6_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(TOP_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	@GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' $(TIMED) -o $(TOP)/logs/gds.time klayout -zz -rd design_name=numbat_bf \
	  -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_GDS_IN) build/nbf_tile/6_final.gds" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(TOP)/logs/gds.log; echo "numbat_bf gds: failed, see $(TOP)/logs/gds.log"; exit 1; }
	@if grep -i "warn" $(TOP)/logs/gds.log | grep -v "purpose 'BLOCKAGE'" | grep -qv "BITKIT.*GDS_ALLOW_EMPTY"; then \
	  grep -i "warn" $(TOP)/logs/gds.log | head; \
	  echo "numbat_bf gds: failed on a warning, see $(TOP)/logs/gds.log"; rm -f $@; exit 1; fi
	@echo "numbat_bf gds: done in $$(cat $(TOP)/logs/gds.time)"

# supply feed points of the final layout, written into the sign-off configuration
.PHONY: numbat_bf-power-sources
numbat_bf-power-sources: $(TOP)/6_final.odb
	$(OPENROAD) flow/numbat_bf/power_sources.tcl

# sign-off of the streamed top
numbat_bf-signoff: $(TOP)/6_final.gds
	signoff run signoff/numbat_bf.toml -D top=$(notdir $(TOP)) --out build/signoff/$(notdir $(TOP)) -j $(NUM_CORES)

# congestion estimate and picture of the placed top
numbat_bf-congestion: $(TOP)/3_dpl.odb
	$(call top_stage,congestion,flow/numbat_bf/congestion.tcl)
	@grep -A9 "Final congestion report" $(TOP)/logs/congestion.log

numbat_bf-picture: $(TOP)/3_dpl.odb
	@mkdir -p $(TOP)/reports
	openroad -python -no_init -no_splash -exit flow/numbat_bf/picture.py $< $(TOP)/reports/3_dpl.png

# picture of the clock trunk, branches and taps of the tree stage
.PHONY: numbat_bf-clock-picture
numbat_bf-clock-picture: $(TOP)/4_cts.odb
	@mkdir -p $(TOP)/reports
	openroad -python -no_init -no_splash -exit flow/numbat_bf/clock_picture.py $< $(TOP)/reports/4_cts_clock.png

# floorplan and scan targets of both levels
numbat_bf-check-floorplan:
	CHECK_ODB=$(TOP)/3_dpl.odb CHECK_LEVEL=top CHECK_UTILIZATION=53 CHECK_CHAINS=17 \
	  CHECK_MERGE=$(if $(filter 1.2,$(TOP_RELEASE)),1,0) \
	  CHECK_PIN_ORDER=flow/numbat_bf/pin_order.txt CHECK_LIMITS=signoff/numbat_bf.limits.toml \
	  $(OPENROAD) scripts/check_floorplan.tcl

nbf_tile-check-floorplan:
	CHECK_ODB=build/nbf_tile/3_place.odb CHECK_LEVEL=tile CHECK_UTILIZATION=52 CHECK_CHAINS=4 \
	  CHECK_PIN_ORDER=flow/nbf_tile/pin_order.txt CHECK_LIMITS=signoff/nbf_tile.limits.toml \
	  $(OPENROAD) scripts/check_floorplan.tcl

# clock insertion, skew and slew of every stage that has a database
.PHONY: numbat_bf-clock-reports
TOP_CLOCK_STAGES := 4_cts 5_grt 6_final
numbat_bf-clock-reports:
	@mkdir -p $(TOP)/reports $(TOP)/logs
	@for stage in $(TOP_CLOCK_STAGES); do \
	  [ -s $(TOP)/$$stage.odb ] || { echo "numbat_bf clock reports: $(TOP)/$$stage.odb not found"; exit 1; }; \
	  echo "numbat_bf clock reports: $$stage"; \
	  CLOCK_STAGE=$$stage $(TOP_TILE_ENV) $(OPENROAD) flow/numbat_bf/clock_reports.tcl \
	    > $(TOP)/logs/clock_$$stage.log 2>&1 || { tail -n 20 $(TOP)/logs/clock_$$stage.log; exit 1; }; \
	  grep -E "insertion|skew|worst" $(TOP)/reports/$${stage}_clock.rpt | head -n 12; \
	done
