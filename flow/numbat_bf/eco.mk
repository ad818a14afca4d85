# numbat_bf ECO stage

TOP_ECO_FILES := constraints/numbat_bf_func.sdc constraints/numbat_bf_shift.sdc \
  flow/numbat_bf/views.tcl flow/numbat_bf/rc.tcl flow/numbat_bf/report.tcl flow/numbat_bf/route_resources.tcl \
  flow/numbat_bf/eco.tcl

.PHONY: numbat_bf-eco
numbat_bf-eco: $(TOP)/5_eco.odb

# repair the routed top against its own extraction and route the changes
$(eval $(call top_inputs,eco,$(TOP)/5_route.odb $(TOP_ECO_FILES)))
$(TOP)/5_eco.odb: export ECO_INPUT := $(TOP)/5_route.odb
$(TOP)/5_eco.odb: export ECO_OUTPUT := $(TOP)/5_eco.odb
$(TOP)/5_eco.odb: export ECO_REPORTS := $(TOP)/reports/eco
$(TOP)/5_eco.odb: $(TOP)/eco.inputs
	$(call top_stage,eco,flow/numbat_bf/eco.tcl)
