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

# Later rounds on the previous round's routed database, with scripts of their own, so that
# the first round's database is rebuilt unchanged. Each round's repair, detailed route and
# antenna repair run in a session of their own; a round writes 5_ecoN.odb.
# $(call eco_round,N,INPUT,REPAIR_SCRIPT,ANTENNA_SCRIPT)
define eco_round
.PHONY: numbat_bf-eco$(1)-grt numbat_bf-eco$(1)-route numbat_bf-eco$(1)
numbat_bf-eco$(1)-grt: $$(TOP)/5_eco$(1)_grt.odb
numbat_bf-eco$(1)-route: $$(TOP)/5_eco$(1)_route.odb
numbat_bf-eco$(1): $$(TOP)/5_eco$(1).odb

$$(eval $$(call top_inputs,eco$(1)_grt,$$(TOP)/$(2) $$(TOP_ECO_FILES) flow/numbat_bf/$(3)))
$$(TOP)/5_eco$(1)_grt.odb: export ECO_INPUT := $$(TOP)/$(2)
$$(TOP)/5_eco$(1)_grt.odb: export ECO_GRT := $$(TOP)/5_eco$(1)_grt.odb
$$(TOP)/5_eco$(1)_grt.odb: export ECO_REPORTS := $$(TOP)/reports/eco$(1)
$$(TOP)/5_eco$(1)_grt.odb: $$(TOP)/eco$(1)_grt.inputs
	$$(call top_stage,eco$(1)_grt,flow/numbat_bf/$(3))

$$(eval $$(call top_inputs,eco$(1)_route,$$(TOP)/5_eco$(1)_grt.odb $$(TOP_ECO_FILES) flow/numbat_bf/eco2_route.tcl))
$$(TOP)/5_eco$(1)_route.odb: export ECO_GRT := $$(TOP)/5_eco$(1)_grt.odb
$$(TOP)/5_eco$(1)_route.odb: export ECO_ROUTE := $$(TOP)/5_eco$(1)_route.odb
$$(TOP)/5_eco$(1)_route.odb: export ECO_REPORTS := $$(TOP)/reports/eco$(1)
$$(TOP)/5_eco$(1)_route.odb: $$(TOP)/eco$(1)_route.inputs
	$$(call top_stage,eco$(1)_route,flow/numbat_bf/eco2_route.tcl)

$$(eval $$(call top_inputs,eco$(1),$$(TOP)/5_eco$(1)_route.odb $$(TOP_ECO_FILES) flow/numbat_bf/$(4)))
$$(TOP)/5_eco$(1).odb: export ECO_ROUTE := $$(TOP)/5_eco$(1)_route.odb
$$(TOP)/5_eco$(1).odb: export ECO_OUTPUT := $$(TOP)/5_eco$(1).odb
$$(TOP)/5_eco$(1).odb: export ECO_REPORTS := $$(TOP)/reports/eco$(1)
$$(TOP)/5_eco$(1).odb: $$(TOP)/eco$(1).inputs
	$$(call top_stage,eco$(1),flow/numbat_bf/$(4))
endef

# Round 2 buffers the detours that break a limit and repairs against the extraction of run 15.
# Round 3 repeats it on round 2's layout, whose hold misses at fast sit behind capture clocks
# that round 2's clock changes made later than their estimate.
$(eval $(call eco_round,2,5_eco.odb,eco2.tcl,eco2_antenna.tcl))
$(eval $(call eco_round,3,5_eco2.odb,eco2.tcl,eco2_antenna.tcl))

# Round 4 buffers the nets that break a limit without a detour as well, splits fewer clock nets
# and keeps more hold margin (flow/numbat_bf/eco4.tcl); its antenna session routes again the
# nets of shorts that the router leaves (flow/numbat_bf/eco4_antenna.tcl).
$(eval $(call eco_round,4,5_eco3.odb,eco4.tcl,eco4_antenna.tcl))

# Round 5 starts again from round 3's layout (run 17) and repairs only the pins that break a
# limit or come within a margin of it, placing each new or resized cell in the row nearest its
# pins (flow/numbat_bf/eco5.tcl): round 4 legalized its cells into distant gaps.
$(eval $(call eco_round,5,5_eco3.odb,eco5.tcl,eco4_antenna.tcl))

# Round 6 repairs again the antennas that round 5's antenna session left (one net on run 19),
# in one session on round 5's routed database (flow/numbat_bf/eco6_antenna.tcl).
.PHONY: numbat_bf-eco6
numbat_bf-eco6: $(TOP)/5_eco6.odb
$(eval $(call top_inputs,eco6,$(TOP)/5_eco5.odb $(TOP_ECO_FILES) flow/numbat_bf/eco6_antenna.tcl))
$(TOP)/5_eco6.odb: export ECO_ROUTE := $(TOP)/5_eco5.odb
$(TOP)/5_eco6.odb: export ECO_OUTPUT := $(TOP)/5_eco6.odb
$(TOP)/5_eco6.odb: export ECO_REPORTS := $(TOP)/reports/eco6
$(TOP)/5_eco6.odb: $(TOP)/eco6.inputs
	$(call top_stage,eco6,flow/numbat_bf/eco6_antenna.tcl)
