# Creek-MSE build

SHELL     := /bin/bash

TOP       ?= creek_mse
THREADS   ?= 8
RTL_LIST  ?= rtl/creek_mse.f
FLOW_DIR  ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_SDC ?= constraints/creek_mse_func.sdc
LOG_DIR   := $(FLOW_DIR)/logs
SIGNOFF   ?= signoff

include tools/tools.mk

STAGES := floorplan scan_swap power_grid taps pins global_place scan_stitch detail_place
floorplan_db    := $(FLOW_DIR)/1_floorplan.odb
scan_swap_db    := $(FLOW_DIR)/2_scan_swap.odb
power_grid_db   := $(FLOW_DIR)/3_power_grid.odb
taps_db         := $(FLOW_DIR)/4_taps.odb
pins_db         := $(FLOW_DIR)/5_pins.odb
global_place_db := $(FLOW_DIR)/6_global_place.odb
scan_stitch_db  := $(FLOW_DIR)/7_scan_stitch.odb
detail_place_db := $(FLOW_DIR)/8_detail_place.odb

.PHONY: all synth place $(STAGES) equiv early timing check-floorplan check-tools signoff-quick ci clean \
        route $(ROUTE_STAGES) route-timing eco gds picture

all: place

# Synthesis
synth: $(SYNTH_DIR)/creek_mse.v
$(SYNTH_DIR)/creek_mse.v: $(RTL_LIST) $(shell grep -v -e '^\s*\#' -e '^\s*//' $(RTL_LIST) 2>/dev/null) tools/synth.tcl \
                          constraints/creek_mse.sdc $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "synthesis: $(RTL_LIST)"
	@$(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(LOG_DIR)/synth.log

# Layout stages, each from the database of the one before
FLOW_SOURCES := flow/settings.tcl flow/stage.tcl constraints/creek_mse.sdc constraints/creek_mse_func.sdc
define stage_rule
$(1): $$($(1)_db)
$$($(1)_db): flow/$(1).tcl $(2) $(FLOW_SOURCES)
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(PLACE_ROUTE) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call stage_rule,floorplan,$(SYNTH_DIR)/creek_mse.v))
$(eval $(call stage_rule,scan_swap,$(floorplan_db)))
$(eval $(call stage_rule,power_grid,$(scan_swap_db)))
$(eval $(call stage_rule,taps,$(power_grid_db)))
$(eval $(call stage_rule,pins,$(taps_db)))
$(eval $(call stage_rule,global_place,$(pins_db)))
$(eval $(call stage_rule,scan_stitch,$(global_place_db)))
$(eval $(call stage_rule,detail_place,$(scan_stitch_db)))
place: detail_place

# Clock tree and routing, each from the database of the one before
ROUTE_STAGES := clock_tree post_cts_repair global_route detail_route fill final
clock_tree_db      := $(FLOW_DIR)/9_clock_tree.odb
post_cts_repair_db := $(FLOW_DIR)/10_post_cts_repair.odb
global_route_db    := $(FLOW_DIR)/11_global_route.odb
detail_route_db    := $(FLOW_DIR)/12_detail_route.odb
fill_db            := $(FLOW_DIR)/13_fill.odb
final_db           := $(FLOW_DIR)/14_final.odb
eco_db             := $(FLOW_DIR)/15_eco.odb
$(eval $(call stage_rule,clock_tree,$(detail_place_db) flow/corners.tcl))
$(eval $(call stage_rule,post_cts_repair,$(clock_tree_db) flow/corners.tcl))
$(eval $(call stage_rule,global_route,$(post_cts_repair_db) flow/corners.tcl))
$(eval $(call stage_rule,detail_route,$(global_route_db) flow/corners.tcl))
$(eval $(call stage_rule,fill,$(detail_route_db)))
$(eval $(call stage_rule,final,$(fill_db) flow/corners.tcl))
route: final

# Timing of a routed stage in each mode, from its extracted parasitics
ROUTE_TIMING_STAGE ?= 14_final
route-timing: $(final_db)
	@mkdir -p $(LOG_DIR)
	@for mode in func shift; do \
	    TIMING_STAGE=$(ROUTE_TIMING_STAGE) TIMING_MODE=$$mode $(PLACE_ROUTE) flow/route_timing.tcl \
	        > $(LOG_DIR)/route_timing_$(ROUTE_TIMING_STAGE)_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/route_timing_$(ROUTE_TIMING_STAGE)_$$mode.log; exit 1; }; \
	    grep -E "^(timing|clock|lane):" $(LOG_DIR)/route_timing_$(ROUTE_TIMING_STAGE)_$$mode.log; \
	done

# Repair of the last violations on the routed database
eco: $(eco_db)
$(eval $(call stage_rule,eco,$(final_db) flow/corners.tcl))

# Stream the routed layout and draw it
PYTHON_EXE ?= python3
GDS_SOURCE ?= 14_final
gds: $(FLOW_DIR)/$(GDS_SOURCE).gds
$(FLOW_DIR)/$(GDS_SOURCE).gds: $(FLOW_DIR)/$(GDS_SOURCE).odb scripts/gds_merge.py
	@echo "layout: stream $(GDS_SOURCE)"
	@$(PYTHON_EXE) scripts/gds_merge.py $(FLOW_DIR)/$(GDS_SOURCE).def $@ > $(LOG_DIR)/gds_merge.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/gds_merge.log; exit 1; }
	@grep "^gds:" $(LOG_DIR)/gds_merge.log
picture: $(FLOW_DIR)/$(GDS_SOURCE).png
$(FLOW_DIR)/$(GDS_SOURCE).png: $(FLOW_DIR)/$(GDS_SOURCE).odb scripts/layout_picture.tcl
	@echo "layout: picture of $(GDS_SOURCE)"
	@LAYOUT_DEF=$(FLOW_DIR)/$(GDS_SOURCE).def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }

# Timing of the placed design in each mode
timing: $(detail_place_db)
	@mkdir -p $(LOG_DIR)
	@for mode in func shift; do \
	    TIMING_MODE=$$mode $(PLACE_ROUTE) flow/report_timing.tcl > $(LOG_DIR)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/timing_$$mode.log; exit 1; }; \
	    grep "^timing:" $(LOG_DIR)/timing_$$mode.log; \
	done

# Equivalence of the placed netlist with the source
EQUIV_DIR     ?= $(FLOW_DIR)/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
equiv: $(detail_place_db)
	@echo "equivalence: $(EQUIV_NETLIST) against $(RTL_LIST)"
	$(EQUIVALENCE)

# Constraints and taps of the placed design
early: $(detail_place_db)
	$(SIGNOFF) run signoff/creek_mse.toml --early $(FLOW_DIR)/8_detail_place.def

# Floorplan and scan targets
check-floorplan: $(detail_place_db)
	$(PLACE_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log | grep -E "^(check|ok|miss)"; \
	    exit $${PIPESTATUS[0]}

# Installed tools
check-tools:
	@for command in $(TOOL_COMMANDS) $(SIGNOFF) verilator tclsh; do \
	    command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# Sign-off checks that need only the sources
signoff-quick:
	$(SIGNOFF) run signoff/creek_mse.toml --only lock,design,bench

# Continuous integration
CI_STEPS ?= check-tools signoff-quick place equiv early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)
