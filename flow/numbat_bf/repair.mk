# numbat_bf repair of release 1.2: one round against the routed layout's own extraction

TOP_REPAIR_FILES := constraints/numbat_bf_func.sdc constraints/numbat_bf_shift.sdc \
  flow/numbat_bf/views.tcl flow/numbat_bf/rc.tcl flow/numbat_bf/report.tcl flow/numbat_bf/route_resources.tcl \
  flow/numbat_bf/eco_common.tcl

.PHONY: numbat_bf-repair-grt numbat_bf-repair
numbat_bf-repair-grt: $(TOP)/5_repair_grt.odb
numbat_bf-repair: $(TOP)/5_antenna.odb

# extract, repair with a hold margin of 0.10 ns, legalize and route the changes globally
$(eval $(call top_inputs,repair_grt,$(TOP)/5_route.odb $(TOP_REPAIR_FILES) flow/numbat_bf/eco.tcl))
$(TOP)/5_repair_grt.odb: export ECO_INPUT := $(TOP)/5_route.odb
$(TOP)/5_repair_grt.odb: export ECO_GRT := $(TOP)/5_repair_grt.odb
$(TOP)/5_repair_grt.odb: export ECO_REPORTS := $(TOP)/reports/repair
$(TOP)/5_repair_grt.odb: export ECO_HOLD_MARGIN := 0.10
$(TOP)/5_repair_grt.odb: $(TOP)/repair_grt.inputs
	$(call top_stage,repair_grt,flow/numbat_bf/eco.tcl)

# route in detail, then repair antennas, route and check, at most three times, and measure
$(eval $(call top_inputs,antenna,$(TOP)/5_repair_grt.odb $(TOP_REPAIR_FILES) flow/numbat_bf/eco_route.tcl))
$(TOP)/5_antenna.odb: export ECO_GRT := $(TOP)/5_repair_grt.odb
$(TOP)/5_antenna.odb: export ECO_OUTPUT := $(TOP)/5_antenna.odb
$(TOP)/5_antenna.odb: export ECO_REPORTS := $(TOP)/reports/repair
$(TOP)/5_antenna.odb: $(TOP)/antenna.inputs
	$(call top_stage,antenna,flow/numbat_bf/eco_route.tcl)
