# Clock and cell measurement of the top

.PHONY: numbat_bf-clock-measure

MEASURE_DIR := build/measure
MEASURE_ODB ?= $(TOP)/6_final.odb
MEASURE_SPEF_DIR ?= build/signoff/$(notdir $(TOP))/parasitics
MEASURE_OUT ?= $(MEASURE_DIR)/numbat_bf_clock.rpt
MEASURE_SDC ?= constraints/numbat_bf_func.sdc
MEASURE_CORNERS := slow typ fast
MEASURE_THREADS ?= 4
MEASURE_OPENROAD := openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit

# measure each corner, then join the corner reports
# Each corner runs in a session of its own, because with several corners loaded the timer
# mixes their clock latencies.
numbat_bf-clock-measure:
	@mkdir -p $(MEASURE_DIR)/logs
	@rm -f $(MEASURE_OUT)
	@for corner in $(MEASURE_CORNERS); do \
	  echo "numbat_bf clock measure: $$corner corner of $(MEASURE_ODB)"; \
	  report=$(MEASURE_DIR)/numbat_bf_clock_$$corner.rpt; \
	  log=$(MEASURE_DIR)/logs/clock_$$corner.log; \
	  rm -f $$report; \
	  MEASURE_CORNER=$$corner MEASURE_ODB=$(MEASURE_ODB) MEASURE_SPEF_DIR=$(MEASURE_SPEF_DIR) \
	  MEASURE_SDC=$(MEASURE_SDC) MEASURE_OUT=$$report \
	    $(MEASURE_OPENROAD) scripts/clock_measure.tcl > $$log 2>&1 || \
	    { tail -n 5 $$log; echo "numbat_bf clock measure: $$corner failed, see $$log"; exit 1; }; \
	  grep -A 3 "^clocks at" $$report; \
	done
	@mkdir -p $(dir $(MEASURE_OUT))
	@for corner in $(MEASURE_CORNERS); do \
	  cat $(MEASURE_DIR)/numbat_bf_clock_$$corner.rpt; echo; \
	done > $(MEASURE_OUT)
	@echo "numbat_bf clock measure: wrote $(MEASURE_OUT)"
