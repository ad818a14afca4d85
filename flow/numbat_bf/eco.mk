# numbat_bf ECO stage

TOP_ECO_FILES := constraints/numbat_bf_func.sdc constraints/numbat_bf_shift.sdc \
  flow/numbat_bf/views.tcl flow/numbat_bf/rc.tcl flow/numbat_bf/report.tcl flow/numbat_bf/route_resources.tcl \
  flow/numbat_bf/eco_common.tcl

.PHONY: numbat_bf-eco numbat_bf-eco-grt
numbat_bf-eco-grt: $(TOP)/5_eco_grt.odb
numbat_bf-eco: $(TOP)/5_eco.odb

# repair the routed top against its own extraction and route the changes globally
$(eval $(call top_inputs,eco_grt,$(TOP)/5_route.odb $(TOP_ECO_FILES) flow/numbat_bf/eco.tcl))
$(TOP)/5_eco_grt.odb: export ECO_INPUT := $(TOP)/5_route.odb
$(TOP)/5_eco_grt.odb: export ECO_GRT := $(TOP)/5_eco_grt.odb
$(TOP)/5_eco_grt.odb: export ECO_REPORTS := $(TOP)/reports/eco
$(TOP)/5_eco_grt.odb: $(TOP)/eco_grt.inputs
	$(call top_stage,eco_grt,flow/numbat_bf/eco.tcl)

# repair antennas on the global route, route in detail and measure, in a session of its own
$(eval $(call top_inputs,eco,$(TOP)/5_eco_grt.odb $(TOP_ECO_FILES) flow/numbat_bf/eco_route.tcl))
$(TOP)/5_eco.odb: export ECO_GRT := $(TOP)/5_eco_grt.odb
$(TOP)/5_eco.odb: export ECO_OUTPUT := $(TOP)/5_eco.odb
$(TOP)/5_eco.odb: export ECO_REPORTS := $(TOP)/reports/eco
$(TOP)/5_eco.odb: $(TOP)/eco.inputs
	$(call top_stage,eco,flow/numbat_bf/eco_route.tcl)

# Second round on the first round's routed database, with scripts of its own, so that the
# first round's database is rebuilt unchanged. Its repair, detailed route and antenna repair
# each run in a session of their own.
.PHONY: numbat_bf-eco2-grt numbat_bf-eco2-route numbat_bf-eco2
numbat_bf-eco2-grt: $(TOP)/5_eco2_grt.odb
numbat_bf-eco2-route: $(TOP)/5_eco2_route.odb
numbat_bf-eco2: $(TOP)/5_eco2.odb

$(eval $(call top_inputs,eco2_grt,$(TOP)/5_eco.odb $(TOP_ECO_FILES) flow/numbat_bf/eco2.tcl))
$(TOP)/5_eco2_grt.odb: export ECO_INPUT := $(TOP)/5_eco.odb
$(TOP)/5_eco2_grt.odb: export ECO_GRT := $(TOP)/5_eco2_grt.odb
$(TOP)/5_eco2_grt.odb: export ECO_REPORTS := $(TOP)/reports/eco2
$(TOP)/5_eco2_grt.odb: $(TOP)/eco2_grt.inputs
	$(call top_stage,eco2_grt,flow/numbat_bf/eco2.tcl)

$(eval $(call top_inputs,eco2_route,$(TOP)/5_eco2_grt.odb $(TOP_ECO_FILES) flow/numbat_bf/eco2_route.tcl))
$(TOP)/5_eco2_route.odb: export ECO_GRT := $(TOP)/5_eco2_grt.odb
$(TOP)/5_eco2_route.odb: export ECO_ROUTE := $(TOP)/5_eco2_route.odb
$(TOP)/5_eco2_route.odb: export ECO_REPORTS := $(TOP)/reports/eco2
$(TOP)/5_eco2_route.odb: $(TOP)/eco2_route.inputs
	$(call top_stage,eco2_route,flow/numbat_bf/eco2_route.tcl)

$(eval $(call top_inputs,eco2,$(TOP)/5_eco2_route.odb $(TOP_ECO_FILES) flow/numbat_bf/eco2_antenna.tcl))
$(TOP)/5_eco2.odb: export ECO_ROUTE := $(TOP)/5_eco2_route.odb
$(TOP)/5_eco2.odb: export ECO_OUTPUT := $(TOP)/5_eco2.odb
$(TOP)/5_eco2.odb: export ECO_REPORTS := $(TOP)/reports/eco2
$(TOP)/5_eco2.odb: $(TOP)/eco2.inputs
	$(call top_stage,eco2,flow/numbat_bf/eco2_antenna.tcl)
