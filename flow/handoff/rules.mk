# Hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TOP ?= $(TOP)
HANDOFF_TILE := build/nbf_tile
HANDOFF_SOURCE_numbat_bf := $(HANDOFF_TOP)
HANDOFF_SOURCE_nbf_tile := $(HANDOFF_TILE)
HANDOFF_LEVELS := numbat_bf nbf_tile
HANDOFF_MACROS_numbat_bf := nbf_tile
HANDOFF_MACROS_nbf_tile :=
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_STA := sta -no_init -no_splash -threads $(NUM_CORES) -exit

# views of a level
# $(call handoff_views,LEVEL)
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v _synth.v _slow.lib _typ.lib _fast.lib \
  _slow.spef _fast.spef _func.sdc _shift.sdc _pin_order.txt)

.PHONY: handoff handoff-views handoff-check
handoff: handoff-views handoff-check
	@echo "handoff: views of $(HANDOFF_LEVELS) written to $(HANDOFF) and read back"
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_WORK)/$(level)_,lef.pass final_netlist.pass \
  pg_netlist.pass synth_netlist.pass slow_timing.pass typ_timing.pass fast_timing.pass func_sdc.pass shift_sdc.pass))

# hash the inputs of a hand-off stage
# The levels' own results are hashed but are prerequisites only while missing, so that the
# hand-off never restarts a level's flow. `make` brings both levels up to date ahead of it.
# $(call handoff_inputs,STAGE,FILES)
handoff_level_files = $(filter-out $(HANDOFF)/%,$(filter build/%,$(1)))
define handoff_inputs
$(HANDOFF_WORK)/$(1).inputs: $(filter-out $(call handoff_level_files,$(2)),$(2)) FORCE | \
  $(foreach file,$(call handoff_level_files,$(2)),$(if $(wildcard $(file)),,$(file)))
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff $(1): inputs changed"; fi
endef

# copy one view as it stands
# $(call handoff_copy,STAGE,SOURCE,VIEW)
define handoff_copy
$(call handoff_inputs,$(1),$(2))
$(3): $(HANDOFF_WORK)/$(1).inputs
	@mkdir -p $$(@D)
	@cp $(strip $(2)) $$@
	@echo "handoff $(1): copied $(strip $(2))"
endef

# write the netlists with and without supply pins
# $(call handoff_netlists,LEVEL)
define handoff_netlists
$(call handoff_inputs,$(1)_netlist,$(HANDOFF_SOURCE_$(1))/6_final.odb flow/handoff/netlist.tcl)
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: $(HANDOFF_WORK)/$(1)_netlist.inputs
	@mkdir -p $$(@D)
	$$(call openroad_stage,handoff,$(1)_netlist,flow/handoff/netlist.tcl,HANDOFF_ODB=$(HANDOFF_SOURCE_$(1))/6_final.odb \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v)
endef

# extract nominal parasitics and scale them to the corners
# Every capacitance is scaled by 1.12 at slow and 0.88 at fast, as sign-off scales the kit's
# nominal rules.
# $(call handoff_parasitics,LEVEL)
define handoff_parasitics
$(call handoff_inputs,$(1)_parasitics,$(HANDOFF_SOURCE_$(1))/6_final.odb flow/handoff/parasitics.tcl)
$(HANDOFF_WORK)/$(1)_nominal.spef: $(HANDOFF_WORK)/$(1)_parasitics.inputs
	$$(call openroad_stage,handoff,$(1)_parasitics,flow/handoff/parasitics.tcl,HANDOFF_ODB=$(HANDOFF_SOURCE_$(1))/6_final.odb \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$$@)
$(call handoff_inputs,$(1)_corner_parasitics,$(HANDOFF_WORK)/$(1)_nominal.spef)
$(HANDOFF)/$(1)/$(1)_slow.spef: $(HANDOFF_WORK)/$(1)_corner_parasitics.inputs
	@mkdir -p $$(@D)
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(HANDOFF_WORK)/$(1)_nominal.spef > $$@
	@grep -q '^\*C_UNIT 1.12 PF' $$@ || { echo "handoff: $(1)_nominal.spef has no C_UNIT line to scale"; rm -f $$@; exit 1; }
	@echo "handoff $(1)_parasitics: wrote $$@"
$(HANDOFF)/$(1)/$(1)_fast.spef: $(HANDOFF_WORK)/$(1)_corner_parasitics.inputs
	@mkdir -p $$(@D)
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(HANDOFF_WORK)/$(1)_nominal.spef > $$@
	@grep -q '^\*C_UNIT 0.88 PF' $$@ || { echo "handoff: $(1)_nominal.spef has no C_UNIT line to scale"; rm -f $$@; exit 1; }
	@echo "handoff $(1)_parasitics: wrote $$@"
endef

# write the constraints of one mode at the block's ports
# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(call handoff_inputs,$(1)_$(2)_sdc,constraints/$(1)_$(2).sdc flow/handoff/block_sdc.tcl)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2)_sdc.inputs
	@mkdir -p $$(@D)
	@tclsh flow/handoff/block_sdc.tcl constraints/$(1)_$(2).sdc $$@
endef

# GDS, synthesized netlist, pin order, netlists, parasitics and constraints of each level
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_copy,$(level)_gds,$(HANDOFF_SOURCE_$(level))/6_final.gds,$(HANDOFF)/$(level)/$(level).gds)) \
  $(eval $(call handoff_copy,$(level)_synth,$(HANDOFF_SOURCE_$(level))/1_synth.v,$(HANDOFF)/$(level)/$(level)_synth.v)) \
  $(eval $(call handoff_copy,$(level)_pin_order,flow/$(level)/pin_order.txt,$(HANDOFF)/$(level)/$(level)_pin_order.txt)) \
  $(eval $(call handoff_netlists,$(level))) \
  $(eval $(call handoff_parasitics,$(level))) \
  $(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)_nominal.spef)

# tile abstract and timing views, as the tile's flow wrote them for the top
$(eval $(call handoff_copy,nbf_tile_lef,$(HANDOFF_TILE)/nbf_tile.lef,$(HANDOFF)/nbf_tile/nbf_tile.lef))
$(foreach corner,slow typ fast,$(eval $(call handoff_copy,nbf_tile_$(corner)_lib, \
  $(HANDOFF_TILE)/nbf_tile_$(corner).lib,$(HANDOFF)/nbf_tile/nbf_tile_$(corner).lib)))

# top abstract
$(eval $(call handoff_inputs,numbat_bf_abstract,$(HANDOFF_TOP)/6_final.odb flow/handoff/abstract.tcl))
$(HANDOFF)/numbat_bf/numbat_bf.lef: $(HANDOFF_WORK)/numbat_bf_abstract.inputs
	@mkdir -p $(@D)
	$(call openroad_stage,handoff,numbat_bf_abstract,flow/handoff/abstract.tcl,HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb \
	  HANDOFF_LEF=$@)

# top timing views, one corner a session
HANDOFF_SPEF_slow := $(HANDOFF)/numbat_bf/numbat_bf_slow.spef
HANDOFF_SPEF_typ := $(HANDOFF_WORK)/numbat_bf_nominal.spef
HANDOFF_SPEF_fast := $(HANDOFF)/numbat_bf/numbat_bf_fast.spef
$(foreach corner,slow typ fast,$(eval $(call handoff_inputs,numbat_bf_$(corner)_view, \
  $(HANDOFF_TOP)/6_final.odb $(HANDOFF_SPEF_$(corner)) $(HANDOFF_TILE)/nbf_tile_$(corner).lib \
  constraints/numbat_bf_func.sdc flow/common/kit.tcl flow/numbat_bf/report.tcl flow/handoff/timing_view.tcl)))
$(HANDOFF)/numbat_bf/numbat_bf_%.lib: $(HANDOFF_WORK)/numbat_bf_%_view.inputs
	@mkdir -p $(@D)
	$(call openroad_stage,handoff,numbat_bf_$*_view,flow/handoff/timing_view.tcl,CORNER=$* \
	  HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SPEF_$*) \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE)/nbf_tile_$*.lib HANDOFF_LIB=$@)

# run one read-back check and keep its pass
# $(call handoff_check,LEVEL,CHECK,COMMAND,SCRIPT,ENVIRONMENT)
define handoff_check
	@rm -f $@
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff $(1)_$(2)_check: running $(4)"
	@$(5) CHECK_LEVEL=$(1) CHECK_MACROS="$(HANDOFF_MACROS_$(1))" CHECK_VIEWS=$(HANDOFF) \
	  $(TIMED) -o $(HANDOFF)/logs/$(1)_$(2)_check.time $(3) $(4) > $(HANDOFF)/logs/$(1)_$(2)_check.log 2>&1; \
	  grep -E "^  (pass|MISS|note)|^check" $(HANDOFF)/logs/$(1)_$(2)_check.log; \
	  grep -q "^check.*: $(1) .*passed$$" $(HANDOFF)/logs/$(1)_$(2)_check.log || \
	    { grep -E "^(\[ERROR|Error)" $(HANDOFF)/logs/$(1)_$(2)_check.log; \
	      echo "handoff $(1)_$(2)_check: failed, see $(HANDOFF)/logs/$(1)_$(2)_check.log"; exit 1; }
	@echo "handoff $(1)_$(2)_check: done in $$(cat $(HANDOFF)/logs/$(1)_$(2)_check.time)"
	@touch $@
endef

# read an abstract back and check its pins against the order file
# $(call handoff_lef_check,LEVEL)
define handoff_lef_check
$(call handoff_inputs,$(1)_lef_check,$(HANDOFF)/$(1)/$(1).lef flow/$(1)/pin_order.txt scripts/check_floorplan.tcl \
  flow/handoff/check_lef.tcl)
$(HANDOFF_WORK)/$(1)_lef.pass: $(HANDOFF_WORK)/$(1)_lef_check.inputs
	$$(call handoff_check,$(1),lef,$$(OPENROAD),flow/handoff/check_lef.tcl,CHECK_PIN_ORDER=flow/$(1)/pin_order.txt)
endef

# link a netlist against the abstracts
# $(call handoff_netlist_check,LEVEL,NETLIST,FILE)
define handoff_netlist_check
$(call handoff_inputs,$(1)_$(2)_netlist_check,$(3) $(HANDOFF)/$(1)/$(1).lef \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF)/$(macro)/$(macro).lef) flow/handoff/check_netlist.tcl)
$(HANDOFF_WORK)/$(1)_$(2)_netlist.pass: $(HANDOFF_WORK)/$(1)_$(2)_netlist_check.inputs
	$$(call handoff_check,$(1),$(2)_netlist,$$(OPENROAD),flow/handoff/check_netlist.tcl,CHECK_NETLIST=$(3))
endef

# read a timing view and the parasitics of its corner
# $(call handoff_timing_check,LEVEL,CORNER)
define handoff_timing_check
$(call handoff_inputs,$(1)_$(2)_timing_check,$(addprefix $(HANDOFF)/$(1)/$(1),.v .lef _$(2).lib) \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF)/$(macro)/$(macro)_$(2).lib) \
  $(filter-out %_typ.spef,$(HANDOFF)/$(1)/$(1)_$(2).spef) flow/common/kit.tcl flow/handoff/check_timing.tcl)
$(HANDOFF_WORK)/$(1)_$(2)_timing.pass: $(HANDOFF_WORK)/$(1)_$(2)_timing_check.inputs
	$$(call handoff_check,$(1),$(2)_timing,$$(HANDOFF_STA),flow/handoff/check_timing.tcl,CHECK_CORNER=$(2))
endef

# read the constraints of a mode
# $(call handoff_sdc_check,LEVEL,MODE)
define handoff_sdc_check
$(call handoff_inputs,$(1)_$(2)_sdc_check,$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).sdc \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF)/$(macro)/$(macro)_slow.lib) flow/common/kit.tcl \
  flow/handoff/check_sdc.tcl)
$(HANDOFF_WORK)/$(1)_$(2)_sdc.pass: $(HANDOFF_WORK)/$(1)_$(2)_sdc_check.inputs
	$$(call handoff_check,$(1),$(2)_sdc,$$(HANDOFF_STA),flow/handoff/check_sdc.tcl,CHECK_MODE=$(2))
endef

# read-back of both levels
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_lef_check,$(level))) \
  $(eval $(call handoff_netlist_check,$(level),final,$(HANDOFF)/$(level)/$(level).v)) \
  $(eval $(call handoff_netlist_check,$(level),pg,$(HANDOFF)/$(level)/$(level)_pg.v)) \
  $(eval $(call handoff_netlist_check,$(level),synth,$(HANDOFF)/$(level)/$(level)_synth.v)) \
  $(foreach corner,slow typ fast,$(eval $(call handoff_timing_check,$(level),$(corner)))) \
  $(foreach mode,func shift,$(eval $(call handoff_sdc_check,$(level),$(mode)))))
