# nbf_tile stages

TILE := build/nbf_tile
TILE_ORFS := $(TILE)/orfs
TILE_RTL := rtl/common/nbf_pkg.sv rtl/common/nbf_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/nbf_tile_func.sdc constraints/nbf_tile_shift.sdc
TILE_TCL := flow/common/kit.tcl

.PHONY: nbf_tile-synth nbf_tile-floorplan nbf_tile-place nbf_tile-dpl nbf_tile-abstract
.PHONY: nbf_tile-cts nbf_tile-grt nbf_tile-route nbf_tile-final nbf_tile-gds
nbf_tile-synth: $(TILE)/1_synth.v
nbf_tile-floorplan: $(TILE)/2_floorplan.odb
nbf_tile-place: $(TILE)/3_place.odb
nbf_tile-dpl: $(TILE)/3_dpl.odb
nbf_tile-cts: $(TILE)/4_cts.odb
nbf_tile-grt: $(TILE)/5_grt.odb
nbf_tile-route: $(TILE)/5_route.odb
nbf_tile-final: $(TILE)/6_final.odb
nbf_tile-gds: $(TILE)/6_final.gds
nbf_tile-abstract: $(TILE)/nbf_tile.lef $(TILE)/nbf_tile_slow.lib $(TILE)/nbf_tile_typ.lib $(TILE)/nbf_tile_fast.lib

# synthesis through ORFS
$(eval $(call hashed_inputs,nbf_tile,synth,$(TILE_RTL) flow/nbf_tile/config.mk constraints/nbf_tile_func.sdc))
$(TILE)/1_synth.v: $(TILE)/synth.inputs
	@mkdir -p $(TILE)/logs
	@echo "nbf_tile synth: yosys through ORFS on $(NUM_CORES) threads"
	@rm -rf $(TILE_ORFS)
	@$(TIMED) -o $(TILE)/logs/synth.time $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/nbf_tile/config.mk WORK_HOME=$(TILE_ORFS) NUM_CORES=$(NUM_CORES) \
	  do-yosys-canonicalize do-yosys > $(TILE)/logs/synth.log 2>&1 || \
	  { tail -n 30 $(TILE)/logs/synth.log; echo "nbf_tile synth: failed, see $(TILE)/logs/synth.log"; exit 1; }
	@cp $(TILE_ORFS)/results/ihp-sg13g2/nbf_tile/base/1_2_yosys.v $@
	@cp $(TILE_ORFS)/reports/ihp-sg13g2/nbf_tile/base/synth_stat.txt $(TILE)/1_synth.stat
	@echo "nbf_tile synth: done in $$(cat $(TILE)/logs/synth.time)"
	@grep -E "cells$$|Chip area" $(TILE)/1_synth.stat | tail -n 2

# outline, pins, scan flops and power grid
$(eval $(call hashed_inputs,nbf_tile,floorplan,$(TILE)/1_synth.v $(TILE_SDC) $(TILE_TCL) \
  flow/nbf_tile/floorplan.tcl flow/nbf_tile/slices.tcl flow/nbf_tile/pins.tcl \
  flow/nbf_tile/pdn.tcl flow/nbf_tile/pin_order.txt))
$(TILE)/2_floorplan.odb: $(TILE)/floorplan.inputs
	$(call openroad_stage,nbf_tile,floorplan,flow/nbf_tile/floorplan.tcl)

# bit-slice registers and timing-driven global placement
$(eval $(call hashed_inputs,nbf_tile,place,$(TILE)/2_floorplan.odb $(TILE_SDC) $(TILE_TCL) \
  flow/nbf_tile/slices.tcl flow/nbf_tile/place.tcl))
$(TILE)/3_place.odb: $(TILE)/place.inputs
	$(call openroad_stage,nbf_tile,place,flow/nbf_tile/place.tcl)

# repair and detailed placement
$(eval $(call hashed_inputs,nbf_tile,dpl,$(TILE)/3_place.odb $(TILE_SDC) $(TILE_TCL) flow/nbf_tile/detail_place.tcl))
$(TILE)/3_dpl.odb: $(TILE)/dpl.inputs
	$(call openroad_stage,nbf_tile,dpl,flow/nbf_tile/detail_place.tcl)

# clock tree and repair against it
$(eval $(call hashed_inputs,nbf_tile,cts,$(TILE)/3_dpl.odb $(TILE_SDC) $(TILE_TCL) \
  flow/nbf_tile/report.tcl flow/nbf_tile/cts.tcl))
$(TILE)/4_cts.odb: $(TILE)/cts.inputs
	$(call openroad_stage,nbf_tile,cts,flow/nbf_tile/cts.tcl)

# boundary diodes, global route and antenna repair
$(eval $(call hashed_inputs,nbf_tile,grt,$(TILE)/4_cts.odb $(TILE_SDC) $(TILE_TCL) \
  flow/nbf_tile/report.tcl flow/nbf_tile/global_route.tcl))
$(TILE)/5_grt.odb: $(TILE)/grt.inputs
	$(call openroad_stage,nbf_tile,grt,flow/nbf_tile/global_route.tcl)

# detailed route
$(eval $(call hashed_inputs,nbf_tile,route,$(TILE)/5_grt.odb $(TILE_TCL) flow/nbf_tile/detail_route.tcl))
$(TILE)/5_route.odb: $(TILE)/route.inputs
	$(call openroad_stage,nbf_tile,route,flow/nbf_tile/detail_route.tcl)

# fill, final database, DEF, netlist and parasitics
$(eval $(call hashed_inputs,nbf_tile,final,$(TILE)/5_route.odb $(TILE_TCL) flow/nbf_tile/final.tcl))
$(TILE)/6_final.odb: $(TILE)/final.inputs
	$(call openroad_stage,nbf_tile,final,flow/nbf_tile/final.tcl)
$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# corner parasitics
# The kit's extraction rules are nominal. The slow and fast corners scale every capacitance by
# 1.12 and 0.88, the spread of the kit's other rule sets.
$(TILE)/6_final_typ.spef: $(TILE)/6_final.spef
	cp $< $@
$(TILE)/6_final_slow.spef: $(TILE)/6_final.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $< > $@
$(TILE)/6_final_fast.spef: $(TILE)/6_final.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $< > $@

# GDS, streamed by KLayout
# The .lyt names the LEF files relative to the DEF's folder, so it is written there. Streamed
# with a .lyt from elsewhere, the GDS loses its vias with only a warning.
$(eval $(call hashed_inputs,nbf_tile,gds,$(TILE)/6_final.def))
$(TILE)/6_final.gds: $(TILE)/gds.inputs
	@echo "nbf_tile gds: streaming $(TILE)/6_final.def"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(TILE)/klayout.lyt --reference-dir $(TILE) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	@$(TIMED) -o $(TILE)/logs/gds.time klayout -zz -rd design_name=nbf_tile \
	  -rd in_def=$(TILE)/6_final.def -rd in_files=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(TILE)/logs/gds.log; echo "nbf_tile gds: failed, see $(TILE)/logs/gds.log"; exit 1; }
	@if grep -qi "warn" $(TILE)/logs/gds.log; then grep -i "warn" $(TILE)/logs/gds.log | head; \
	  echo "nbf_tile gds: failed on a warning, see $(TILE)/logs/gds.log"; rm -f $@; exit 1; fi
	@echo "nbf_tile gds: done in $$(cat $(TILE)/logs/gds.time)"

# abstract for the top: LEF, and one Liberty view per corner, each in its own session
$(eval $(call hashed_inputs,nbf_tile,abstract,$(TILE)/6_final.odb flow/nbf_tile/abstract.tcl))
$(TILE)/nbf_tile.lef: $(TILE)/abstract.inputs
	$(call openroad_stage,nbf_tile,abstract,flow/nbf_tile/abstract.tcl)

$(foreach corner,slow typ fast,$(eval $(call hashed_inputs,nbf_tile,view_$(corner),$(TILE)/6_final.odb \
  $(TILE)/6_final_$(corner).spef constraints/nbf_tile_func.sdc $(TILE_TCL) flow/nbf_tile/report.tcl \
  flow/nbf_tile/timing_view.tcl)))
$(TILE)/nbf_tile_%.lib: $(TILE)/view_%.inputs
	$(call openroad_stage,nbf_tile,timing_view_$*,flow/nbf_tile/timing_view.tcl,CORNER=$*)

# placement picture
.PHONY: nbf_tile-picture
nbf_tile-picture: $(TILE)/3_dpl.png
$(eval $(call hashed_inputs,nbf_tile,picture,$(TILE)/3_dpl.odb flow/nbf_tile/picture.tcl flow/common/draw_boxes.py))
$(TILE)/3_dpl.png: $(TILE)/picture.inputs
	@$(OPENROAD) flow/nbf_tile/picture.tcl
	@python3 flow/common/draw_boxes.py $(TILE)/3_dpl.boxes $@ 600

# bit-slice slots of the routed tile
.PHONY: nbf_tile-check-slices
nbf_tile-check-slices: $(TILE)/6_final.odb
	@$(OPENROAD) scripts/check_slices.tcl
