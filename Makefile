# Creek-MSE build

SHELL     := /bin/bash

TOP       ?= creek_mse
THREADS   ?= 8
export THREADS
RTL_LIST  ?= rtl/creek_mse.f
FLOW_DIR  ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_SDC ?= constraints/creek_mse_func.sdc
LOG_DIR   := $(FLOW_DIR)/logs
SIGNOFF   ?= signoff
# Macros of a speed grade for synthesis and the equivalence reference, and the files that its stages read beside
# the release's. Both are empty here and given only by the grade's own make call.
DEFINES       :=
GRADE_SOURCES :=

include tools/tools.mk

STAGES := floorplan scan_swap power_grid taps pins global_place scan_stitch spares detail_place
floorplan_db    := $(FLOW_DIR)/1_floorplan.odb
scan_swap_db    := $(FLOW_DIR)/2_scan_swap.odb
power_grid_db   := $(FLOW_DIR)/3_power_grid.odb
taps_db         := $(FLOW_DIR)/4_taps.odb
pins_db         := $(FLOW_DIR)/5_pins.odb
global_place_db := $(FLOW_DIR)/6_global_place.odb
scan_stitch_db  := $(FLOW_DIR)/7_scan_stitch.odb
spares_db       := $(FLOW_DIR)/7_1_spares.odb
detail_place_db := $(FLOW_DIR)/8_detail_place.odb
# The stage that detailed placement starts from, spares in a configuration with spare islands
DETAIL_PLACE_START ?= scan_stitch

.PHONY: all synth place $(STAGES) equiv early timing check-floorplan check-floorplan-demo check-floorplan-spares-demo check-tools signoff-quick ci clean \
        route $(ROUTE_STAGES) route-timing eco gds picture

all: place

# Content stamps
# Each source a stage reads has a stamp holding its checksum, rewritten only when the checksum changes.
# Stages depend on the stamps, so a fresh clone or a touched file rebuilds nothing, and an edit rebuilds from
# the first stage that reads the file. Files under the flow folder are stage outputs and are taken as they are.
STAMP_DIR := $(FLOW_DIR)/stamps
stamped    = $(foreach file,$(1),$(if $(filter $(FLOW_DIR)/%,$(file)),$(file),$(STAMP_DIR)/$(file).sum))
$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $<); [[ -f $@ && "$$(< $@)" == "$$sum" ]] || echo "$$sum" > $@
.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_SOURCES := $(RTL_LIST) $(shell grep -v -e '^\s*\#' -e '^\s*//' $(RTL_LIST) 2>/dev/null) tools/synth.tcl \
                 constraints/creek_mse_common.sdc constraints/creek_mse.sdc $(SYNTH_SDC) $(GRADE_SOURCES)
synth: $(SYNTH_DIR)/creek_mse.v
$(SYNTH_DIR)/creek_mse.v: $(call stamped,$(SYNTH_SOURCES))
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "synthesis: $(RTL_LIST)$(if $(DEFINES), with $(DEFINES))"
	@$(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(LOG_DIR)/synth.log

# Layout stages, each from the database of the one before
FLOW_SOURCES := flow/settings.tcl flow/stage.tcl constraints/creek_mse_common.sdc constraints/creek_mse.sdc \
                constraints/creek_mse_func.sdc $(GRADE_SOURCES)
define stage_rule
$(1): $$($(1)_db)
$$($(1)_db): $$(call stamped,flow/$(1).tcl $(2) $(FLOW_SOURCES))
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
$(eval $(call stage_rule,spares,$(scan_stitch_db)))
$(eval $(call stage_rule,detail_place,$($(DETAIL_PLACE_START)_db)))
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
# The routed database that sign-off, the reports and the hand-off read
FINAL_STAGE        ?= 15_eco
$(eval $(call stage_rule,clock_tree,$(detail_place_db) flow/corners.tcl))
$(eval $(call stage_rule,post_cts_repair,$(clock_tree_db) flow/corners.tcl))
$(eval $(call stage_rule,global_route,$(post_cts_repair_db) flow/corners.tcl))
$(eval $(call stage_rule,detail_route,$(global_route_db) flow/corners.tcl))
$(eval $(call stage_rule,fill,$(detail_route_db)))
$(eval $(call stage_rule,final,$(fill_db) flow/corners.tcl))
route: final

# Timing of a routed stage in each mode, from its extracted parasitics
ROUTE_TIMING_STAGE ?= $(FINAL_STAGE)
route-timing: $(FLOW_DIR)/$(FINAL_STAGE).odb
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
GDS_SOURCE ?= $(FINAL_STAGE)
gds: $(FLOW_DIR)/$(GDS_SOURCE).gds
$(FLOW_DIR)/$(GDS_SOURCE).gds: $(call stamped,$(FLOW_DIR)/$(GDS_SOURCE).odb scripts/gds_merge.py)
	@echo "layout: stream $(GDS_SOURCE)"
	@$(PYTHON_EXE) scripts/gds_merge.py $(FLOW_DIR)/$(GDS_SOURCE).def $@ > $(LOG_DIR)/gds_merge.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/gds_merge.log; exit 1; }
	@grep "^gds:" $(LOG_DIR)/gds_merge.log

# Draw the routed and the placed layout by unit into runs/, with a small copy of the routed one
PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
picture: $(call stamped,$(FLOW_DIR)/$(GDS_SOURCE).odb $(detail_place_db))
	@mkdir -p $(LOG_DIR)
	@draw() { echo "layout: picture $$3 of $$1"; \
	          PICTURE_WIRES=$$4 PICTURE_TITLE="$$1, $(PICTURE_RUN)" $(PYTHON_EXE) scripts/layout_picture.py \
	              $(FLOW_DIR)/$$1.def $$2 $$3 >> $(LOG_DIR)/layout_picture.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }; }; \
	rm -f $(LOG_DIR)/layout_picture.log; \
	draw $(GDS_SOURCE) runs/creek_mse_routed.png 1200 1 && \
	draw 8_detail_place runs/creek_mse_placed.png 1200 0 && \
	draw $(GDS_SOURCE) runs/creek_mse_layout.png 400 0
	@grep "^picture: wrote" $(LOG_DIR)/layout_picture.log

# Timing of the placed design in each mode
timing: $(detail_place_db)
	@mkdir -p $(LOG_DIR)
	@for mode in func shift; do \
	    TIMING_MODE=$$mode $(PLACE_ROUTE) flow/report_timing.tcl > $(LOG_DIR)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/timing_$$mode.log; exit 1; }; \
	    grep "^timing:" $(LOG_DIR)/timing_$$mode.log; \
	done

# Setup slack survey of the routed layout at the slow corner, timed in the open timer as sign-off times it
# It reads the stage's DEF and rebuilds nothing. Give FLOW_DIR to survey a layout built elsewhere.
SURVEY_DIR     ?= build/survey
SURVEY_THREADS ?= 4
SURVEY_PERIODS ?= 833 909
SURVEY_TIMER   ?= openroad -no_splash -exit -threads $(SURVEY_THREADS)
.PHONY: slack-survey
slack-survey:
	@mkdir -p $(SURVEY_DIR)
	@echo "survey: $(FLOW_DIR)/$(FINAL_STAGE).def into $(SURVEY_DIR)"
	@FLOW_DIR=$(FLOW_DIR) THREADS=$(SURVEY_THREADS) SURVEY_STAGE=$(FINAL_STAGE) SURVEY_DIR=$(SURVEY_DIR) \
	    SURVEY_PERIODS="$(SURVEY_PERIODS)" $(SURVEY_TIMER) scripts/slack_survey.tcl 2>&1 \
	    | tee $(SURVEY_DIR)/slack_survey.log | grep --line-buffered "^survey:"; \
	    status=$${PIPESTATUS[0]}; \
	    if [[ $$status -ne 0 ]] || ! grep -q "^survey: wrote" $(SURVEY_DIR)/slack_survey.log; then \
	        grep -E "^(Error|\[ERROR)" $(SURVEY_DIR)/slack_survey.log | tail -5; echo "survey: failed"; exit 1; fi

# Worst slack of each clock at each corner with the routed SPEF read once, and read once for each corner
# It reads the stage of FLOW_DIR and rebuilds nothing, and fails where the two readings differ.
SPEF_CORNERS_DIR   ?= $(FLOW_DIR)/reports
SPEF_CORNERS_READS ?= once each
.PHONY: spef-corners spef-corners-demo
spef-corners:
	@mkdir -p $(SPEF_CORNERS_DIR)
	@for read in $(SPEF_CORNERS_READS); do \
	    echo "spef: $(FLOW_DIR)/$(FINAL_STAGE).spef read $$read"; \
	    SPEF_READ=$$read SPEF_STAGE=$(FINAL_STAGE) FLOW_GRADE=$(FLOW_GRADE) $(PLACE_ROUTE) scripts/spef_corners.tcl \
	        > $(SPEF_CORNERS_DIR)/spef_corners_$$read.log 2>&1 \
	        || { tail -5 $(SPEF_CORNERS_DIR)/spef_corners_$$read.log; echo "spef: the $$read reading failed"; exit 1; }; \
	    grep "^spef: $$read " $(SPEF_CORNERS_DIR)/spef_corners_$$read.log | cut -d' ' -f3- > $(SPEF_CORNERS_DIR)/spef_corners_$$read.txt; \
	    test -s $(SPEF_CORNERS_DIR)/spef_corners_$$read.txt || { echo "spef: no slack line in the $$read reading"; exit 1; }; \
	done
	@set -- $(SPEF_CORNERS_READS); \
	if diff $(SPEF_CORNERS_DIR)/spef_corners_$$1.txt $(SPEF_CORNERS_DIR)/spef_corners_$$2.txt; then \
	    echo "spef: $$(wc -l < $(SPEF_CORNERS_DIR)/spef_corners_$$2.txt) worst slacks, the same read $$1 and read $$2"; \
	else echo "spef: the readings $$1 and $$2 differ"; exit 1; fi

# Show the comparison failing where the SPEF reaches the slow corner only, the trap that it looks for
spef-corners-demo:
	@if $(MAKE) --no-print-directory spef-corners SPEF_CORNERS_READS="once slow" SPEF_CORNERS_DIR=$(SPEF_CORNERS_DIR)/spef_demo; then \
	    echo "demo: the comparison passed a SPEF read for the slow corner only"; exit 1; \
	else echo "demo: failed as it should"; fi

# Where the drain's capture registers sit against the eastern coalescer column, and the nets that cross it on M6
# It reads the routed DEF of FLOW_DIR and rebuilds nothing.
.PHONY: drain-crossing
drain-crossing:
	@$(PYTHON_EXE) -B scripts/drain_crossing.py $(FLOW_DIR)/$(FINAL_STAGE).def --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --label $(FLOW_DIR)/$(FINAL_STAGE)

# The mc_clk path to chosen sinks, one cell a line, at the slow corner
# It reads the stage of FLOW_DIR and rebuilds nothing. The default sinks are the latest of 2.0 and of 2.1.
CLOCK_PATH_SINKS ?= u_filter.g_bank[0].u_ram.u_macro/rclk u_coal.u_drain.result_word[7][29]$$_DFFE_PP_/CLK
.PHONY: clock-path
clock-path:
	@mkdir -p $(FLOW_DIR)/reports
	@CLOCK_PATH_SINKS='$(CLOCK_PATH_SINKS)' CLOCK_PATH_STAGE=$(FINAL_STAGE) FLOW_GRADE=$(FLOW_GRADE) \
	    $(PLACE_ROUTE) scripts/clock_path.tcl > $(FLOW_DIR)/reports/clock_path.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/reports/clock_path.log; echo "clock-path: failed"; exit 1; }
	@grep "^clock-path:" $(FLOW_DIR)/reports/clock_path.log

# Cells that the flow adds to the synthesized netlist, by cause and by the stage that adds them
# It reads the stage DEFs of FLOW_DIR and rebuilds nothing, so it can read a layout built elsewhere.
ADDED_CELLS_LEFS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(foreach name,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef)
ADDED_CELLS        := $(PYTHON_EXE) -B scripts/added_cells.py $(foreach lef,$(ADDED_CELLS_LEFS),--lef $(lef))
ADDED_CELLS_LABEL  ?= $(notdir $(patsubst %/flow,%,$(FLOW_DIR)))
ADDED_CELLS_REPORT ?= $(FLOW_DIR)/reports/added_cells.txt
.PHONY: added-cells added-cells-compare added-cells-demo spares-added-cells-compare
added-cells:
	@mkdir -p $(dir $(ADDED_CELLS_REPORT))
	@$(ADDED_CELLS) --layout $(ADDED_CELLS_LABEL) $(FLOW_DIR) $(SYNTH_DIR)/creek_mse.v --report $(ADDED_CELLS_REPORT)

# Side-by-side table of several layouts, each given as LABEL:FOLDER with the flow and synth folders below FOLDER
ADDED_CELLS_LAYOUTS ?= 2.0:build/g12 2.1:build/g12_compact
ADDED_CELLS_COMPARE ?= build/added_cells/compare.txt
added-cells-compare:
	@mkdir -p $(dir $(ADDED_CELLS_COMPARE))
	@$(ADDED_CELLS) $(foreach layout,$(ADDED_CELLS_LAYOUTS),--layout $(word 1,$(subst :, ,$(layout))) \
	    $(word 2,$(subst :, ,$(layout)))/flow $(word 2,$(subst :, ,$(layout)))/synth/creek_mse.v) --report $(ADDED_CELLS_COMPARE)

# Write the table of 2.1 and 2.2 kept in runs/
spares-added-cells-compare: ADDED_CELLS_LAYOUTS := 2.1:build/g12_compact 2.2:build/g12_spares
spares-added-cells-compare: ADDED_CELLS_COMPARE := runs/added_cells_spares.txt
spares-added-cells-compare: added-cells-compare

# Show the count failing on copies of the stage DEFs: those of FLOW_DIR with 9_clock_tree.def cut in half and with
# a hold buffer of 10_post_cts_repair.def renamed to a name that no class takes, and those of release 2.2 with one
# spare left out of 12_detail_route.def and another moved in 15_eco.def.
# The spare cases always read the 2.2 layout, because no other layout has a spare stage.
ADDED_CELLS_DEMO        := build/added_cells/demo
ADDED_CELLS_SPARES_DEMO := build/added_cells/spares_demo
ADDED_CELLS_SPARES_DIR  ?= build/g12_spares
ADDED_CELLS_REMOVED_SPARE := spare_21_nand2_0
ADDED_CELLS_MOVED_SPARE   := spare_43_dffhqn_1
added-cells-demo:
	@rm -rf $(ADDED_CELLS_DEMO) $(ADDED_CELLS_SPARES_DEMO)
	@mkdir -p $(ADDED_CELLS_DEMO)/cut $(ADDED_CELLS_DEMO)/unclassed $(ADDED_CELLS_SPARES_DEMO)/removed $(ADDED_CELLS_SPARES_DEMO)/moved
	@for folder in $(ADDED_CELLS_DEMO)/cut $(ADDED_CELLS_DEMO)/unclassed; do \
	    for def in $(FLOW_DIR)/[0-9]*_*.def; do ln -s "$$(realpath $$def)" $$folder/; done; \
	done
	@for folder in $(ADDED_CELLS_SPARES_DEMO)/removed $(ADDED_CELLS_SPARES_DEMO)/moved; do \
	    for def in $(ADDED_CELLS_SPARES_DIR)/flow/[0-9]*_*.def; do ln -s "$$(realpath $$def)" $$folder/; done; \
	done

# Cut a DEF and rename a hold buffer
	@rm $(ADDED_CELLS_DEMO)/cut/9_clock_tree.def $(ADDED_CELLS_DEMO)/unclassed/10_post_cts_repair.def
	@head -c $$(( $$(stat -c %s $(FLOW_DIR)/9_clock_tree.def) / 2 )) $(FLOW_DIR)/9_clock_tree.def > $(ADDED_CELLS_DEMO)/cut/9_clock_tree.def
	@sed -E '0,/^( +- )hold([0-9]+) /s//\1spare_cell_\2 /' $(FLOW_DIR)/10_post_cts_repair.def > $(ADDED_CELLS_DEMO)/unclassed/10_post_cts_repair.def
	@grep -q -m1 "^ *- spare_cell_" $(ADDED_CELLS_DEMO)/unclassed/10_post_cts_repair.def || { echo "demo: no hold buffer to rename"; exit 1; }

# Drop one spare and move another by 1080 database units east
	@rm $(ADDED_CELLS_SPARES_DEMO)/removed/12_detail_route.def $(ADDED_CELLS_SPARES_DEMO)/moved/15_eco.def
	@awk '/^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } $$1 == "-" && $$2 == "$(ADDED_CELLS_REMOVED_SPARE)" { found = 1; next } 1; \
	     END { exit !found }' $(ADDED_CELLS_SPARES_DIR)/flow/12_detail_route.def > $(ADDED_CELLS_SPARES_DEMO)/removed/12_detail_route.def \
	    || { echo "demo: no $(ADDED_CELLS_REMOVED_SPARE) in 12_detail_route.def"; exit 1; }
	@awk '$$1 == "-" && $$2 == "$(ADDED_CELLS_MOVED_SPARE)" && $$6 == "(" { $$7 += 1080; found = 1 } 1; \
	     END { exit !found }' $(ADDED_CELLS_SPARES_DIR)/flow/15_eco.def > $(ADDED_CELLS_SPARES_DEMO)/moved/15_eco.def \
	    || { echo "demo: no $(ADDED_CELLS_MOVED_SPARE) in 15_eco.def"; exit 1; }

	@failed=0; \
	demo() { echo "demo: $$1"; local folder=$$2 netlist=$$3 miss=$$4; \
	         $(ADDED_CELLS) --layout $$(basename $$folder) $$folder $$netlist > $$folder.log 2>&1; status=$$?; \
	         grep -E -- "$$miss" $$folder.log | head -2; \
	         if [[ $$status -eq 1 ]] && grep -q -E -- "$$miss" $$folder.log; then echo "demo: failed as it should"; \
	         else echo "demo: did not fail (exit $$status), see $$folder.log"; failed=$$((failed + 1)); fi; }; \
	demo "9_clock_tree.def cut in half" $(ADDED_CELLS_DEMO)/cut $(SYNTH_DIR)/creek_mse.v \
	    "9_clock_tree.def does not end with END DESIGN"; \
	demo "a hold buffer renamed spare_cell_" $(ADDED_CELLS_DEMO)/unclassed $(SYNTH_DIR)/creek_mse.v \
	    "cannot class 10_post_cts_repair spare_cell_"; \
	demo "$(ADDED_CELLS_REMOVED_SPARE) left out of 12_detail_route.def" $(ADDED_CELLS_SPARES_DEMO)/removed \
	    $(ADDED_CELLS_SPARES_DIR)/synth/creek_mse.v "spare $(ADDED_CELLS_REMOVED_SPARE) is missing from 12_detail_route"; \
	demo "$(ADDED_CELLS_MOVED_SPARE) moved in 15_eco.def" $(ADDED_CELLS_SPARES_DEMO)/moved \
	    $(ADDED_CELLS_SPARES_DIR)/synth/creek_mse.v "spare $(ADDED_CELLS_MOVED_SPARE) moved in 15_eco"; \
	echo "demo: $$failed of 4 bad inputs passed the count"; \
	test $$failed -eq 0

# Equivalence of the placed netlist with the source
EQUIV_DIR     ?= $(FLOW_DIR)/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
EQUIV_REGISTERS ?= free
equiv: $(detail_place_db)
	@echo "equivalence: $(EQUIV_NETLIST) against $(RTL_LIST)$(if $(DEFINES), with $(DEFINES))"
	$(EQUIVALENCE)

# Equivalence of the synthesized netlist with the source, the netlist that the sign-off command's RTL check reads;
# give SYNTH_DIR=build/eco/synth RTL_LIST=build/eco/creek_mse.f for release 1.1, and EQUIV_SYNTH_REGISTERS=paired
# for a register-by-register claim
EQUIV_SYNTH_REGISTERS ?= free
.PHONY: equiv-synth
equiv-synth: $(call stamped,$(SYNTH_DIR)/creek_mse.v)
	@$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(SYNTH_DIR)/creek_mse.v EQUIV_REGISTERS=$(EQUIV_SYNTH_REGISTERS) \
	    EQUIV_DIR=$(dir $(SYNTH_DIR))equiv_synth
.PHONY: equiv-run
equiv-run:
	@echo "equivalence: $(EQUIV_NETLIST) against $(RTL_LIST), registers $(EQUIV_REGISTERS)"
	$(EQUIVALENCE)

# Mutants beside the RTL in every testbench run, from a mutants folder of a sign-off run
# Give LOCKSTEP_MUTANTS the numbers, and LOCKSTEP_ROOT=build/eco/src for the draw of release 1.1.
LOCKSTEP_DIR     ?= build/signoff/creek_mse/mutants
LOCKSTEP_ROOT    ?= .
LOCKSTEP_MUTANTS ?= 22 26 27 104 3
LOCKSTEP_OUT     ?= build/lockstep
LOCKSTEP_SEEDS   ?=
.PHONY: mutant-lockstep
mutant-lockstep:
	$(PYTHON_EXE) -B scripts/mutant_lockstep.py --mutants $(LOCKSTEP_DIR) --root $(LOCKSTEP_ROOT) \
	    --out $(LOCKSTEP_OUT) --jobs $(THREADS) --verilate "$(VERILATE)" --seeds "$(LOCKSTEP_SEEDS)" $(LOCKSTEP_MUTANTS)

# Every testbench run over a range of seeds, outside CI
# SEEDS takes a range or a list (2,4-7). JOBS runs go side by side, each on SEEDS_THREADS simulation threads.
# SEEDS_RUNS keeps only the runs whose plusargs hold one of its words (test=contention).
# SEEDS_PLUSARGS goes ahead of every run's own words, for other clocks (+mc_period_ns=0.833).
SEEDS_FROM    ?= 1
SEEDS_TO      ?= 120
SEEDS         ?= $(SEEDS_FROM)-$(SEEDS_TO)
SEEDS_RUNS    ?=
SEEDS_PLUSARGS ?=
SEEDS_THREADS ?= 1
SEEDS_TIMEOUT ?= 120
SEEDS_OUT     ?= build/seeds
JOBS          ?= 4
.PHONY: seeds
seeds:
	@$(PYTHON_EXE) -B scripts/seed_regression.py --root . --out $(SEEDS_OUT) --verilate "$(VERILATE)" \
	    --library $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --seeds "$(SEEDS)" --runs "$(SEEDS_RUNS)" \
	    --plusargs "$(SEEDS_PLUSARGS)" \
	    --jobs $(JOBS) --threads $(SEEDS_THREADS) --timeout $(SEEDS_TIMEOUT)

# Timing of a layout against the grade's constraints, setup at SS and hold at FF in both modes
# Give GRADE_TIMING_DEF another layout (a placed DEF is timed on estimated wires) and GRADE_EXCERPT a runs/ prefix.
GRADE_TIMING_DEF     ?= $(FLOW_DIR)/$(FINAL_STAGE).def
GRADE_TIMING_DIR     ?= build/g12_timing/$(basename $(notdir $(GRADE_TIMING_DEF)))
GRADE_TIMING_THREADS ?= 4
GRADE_EXCERPT        ?=
.PHONY: grade-timing grade-sdc-check
grade-timing:
	@GRADE_DEF=$(GRADE_TIMING_DEF) GRADE_OUT=$(GRADE_TIMING_DIR) THREADS=$(GRADE_TIMING_THREADS) \
	    GRADE_EXCERPT=$(GRADE_EXCERPT) PYTHON_EXE=$(PYTHON_EXE) scripts/grade_timing.sh

# The grade's constraints read clean on the routed 1.0 layout in both modes, and two bad copies fail
grade-sdc-check:
	@THREADS=$(GRADE_TIMING_THREADS) scripts/grade_sdc_check.sh

# Constraints and taps of the placed design
EARLY_CONFIG ?= signoff/creek_mse.toml
EARLY_OUT    ?=
early: $(detail_place_db)
	$(SIGNOFF) run $(EARLY_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/8_detail_place.def$(if $(EARLY_OUT), --out $(EARLY_OUT))

# Floorplan and scan targets
check-floorplan: $(detail_place_db)
	$(PLACE_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log | grep -E "^(check|ok|miss)"; \
	    exit $${PIPESTATUS[0]}

# Show the floorplan check missing on a bad outline, one setting overridden at a time
# The compact derivative starts near 60.6%, so it is shown missing at the requirements' 53% instead.
FLOORPLAN_DEMO_UTILIZATION ?= 0.60
check-floorplan-demo: $(detail_place_db)
	@mkdir -p $(LOG_DIR)
	@failed=0; \
	demo() { echo "demo: $$1=$$2"; env $$1=$$2 $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_demo.log 2>&1; \
	         status=$$?; grep "^miss" $(LOG_DIR)/check_floorplan_demo.log; \
	         if [[ $$status -ne 0 ]] && grep -q "^miss.*$$3" $(LOG_DIR)/check_floorplan_demo.log; then echo "demo: failed as it should"; \
	         else echo "demo: did not report the miss"; failed=$$((failed + 1)); fi; }; \
	demo CHECK_ASPECT_RATIO 1.5 "times as tall as wide"; \
	demo CHECK_TARGET_UTILIZATION $(FLOORPLAN_DEMO_UTILIZATION) "starting utilization"; \
	demo CHECK_DIE_WIDTH 170.0 "die area"; \
	echo "demo: $$failed of 3 bad outlines passed the floorplan check"; \
	test $$failed -eq 0

# Show the spare checks missing on bad layouts, each a copy of the placed layout with one spare fault
# The good layout must pass, and every fault must raise all of its own misses. The reach is shown missing on the good
# layout held to 20 um.
FLOORPLAN_DEMO_DIR ?= $(patsubst %/flow,%,$(FLOW_DIR))/floorplan_demo
check-floorplan-spares-demo: $(detail_place_db) $(spares_db)
	@mkdir -p $(FLOORPLAN_DEMO_DIR)
	@failed=0; \
	demo() { fault=$$1; shift; layout=$(FLOORPLAN_DEMO_DIR)/spare_$$fault.odb; log=$(FLOORPLAN_DEMO_DIR)/check_$$fault.log; \
	         echo "demo: spare fault $$fault"; \
	         if ! CHECK_SPARE_FAULT=$$fault CHECK_FAULT_DB=$$layout $(PLACE_ROUTE) scripts/check_floorplan.tcl \
	                 > $(FLOORPLAN_DEMO_DIR)/fault_$$fault.log 2>&1; then \
	             tail -3 $(FLOORPLAN_DEMO_DIR)/fault_$$fault.log; echo "demo: could not write $$layout"; failed=$$((failed + 1)); return; fi; \
	         grep "^check: " $(FLOORPLAN_DEMO_DIR)/fault_$$fault.log; \
	         CHECK_DB=$$layout $(PLACE_ROUTE) scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	         grep -E "^(miss|Error)" $$log; found=1; \
	         for pattern in "$$@"; do grep -q "^miss.*$$pattern" $$log || found=0; done; \
	         if [[ $$status -ne 0 && $$found -eq 1 ]]; then echo "demo: failed as it should"; \
	         else echo "demo: did not report the miss"; failed=$$((failed + 1)); fi; }; \
	echo "demo: good layout"; \
	if $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(FLOORPLAN_DEMO_DIR)/check_good.log 2>&1; then \
	    echo "demo: $$(grep -c '^ok' $(FLOORPLAN_DEMO_DIR)/check_good.log) ok, passed as it should"; \
	else grep -E "^(miss|Error)" $(FLOORPLAN_DEMO_DIR)/check_good.log; echo "demo: the good layout missed"; failed=$$((failed + 1)); fi; \
	demo removed "every island holds"; \
	demo connected "spare outputs open"; \
	demo chained "no spare on a scan chain"; \
	demo clocked "clock trees"; \
	demo enabled "scan-enable tree"; \
	demo island "spare islands, "; \
	demo loose "dont_touch"; \
	echo "demo: good layout held to a reach of 20 um"; \
	if CHECK_SPARE_REACH=20 $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(FLOORPLAN_DEMO_DIR)/check_reach.log 2>&1; then \
	    echo "demo: did not report the miss"; failed=$$((failed + 1)); \
	elif grep "^miss.*reach of" $(FLOORPLAN_DEMO_DIR)/check_reach.log; then echo "demo: failed as it should"; \
	else echo "demo: did not report the miss"; failed=$$((failed + 1)); fi; \
	echo "demo: $$failed of 9 runs not as they should be"; \
	test $$failed -eq 0

# Installed tools
check-tools:
	@for command in $(TOOL_COMMANDS) $(SIGNOFF) verilator tclsh; do \
	    command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# Sign-off checks that need only the sources
signoff-quick:
	$(SIGNOFF) run signoff/creek_mse.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Sign-off checks of the ECO that need only the patched sources
.PHONY: eco-signoff-quick
eco-signoff-quick: eco-source
	$(SIGNOFF) run signoff/creek_mse_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_eco

# Continuous integration
# The source checks and the flow chain run side by side with their own thread counts, 8 and 6 of the 15 cores.
# Each step is counted, and a step that fails does not stop the others.
# The patched 1.1 sources and the grade's description are made first, since both chains read them.
CI_FIRST_STEPS   ?= check-tools eco-source g12-source compact-source spares-source
CI_SOURCE_STEPS  ?= signoff-quick eco-signoff-quick g12-signoff-quick compact-signoff-quick spares-signoff-quick \
                    unit-benches mutant-proofs mutant-proofs-demo
CI_FLOW_STEPS    ?= place equiv early check-floorplan release-netlists g12-place g12-equiv g12-early g12-check-floorplan \
                    compact-place compact-equiv compact-early compact-check-floorplan \
                    spares-place spares-equiv spares-early spares-check-floorplan
CI_SOURCE_THREADS ?= 8
CI_FLOW_THREADS   ?= 6
CI_DIR           := build/ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.count
	@ci_steps() { \
	    name=$$1 threads=$$2; shift 2; passed=0; failed=0; \
	    for step in "$$@"; do \
	        echo "ci: $$step"; start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step THREADS=$$threads; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	        echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	    done; \
	    echo "$$passed $$failed" > $(CI_DIR)/$$name.count; }; \
	start=$$(date +%s); \
	ci_steps tools 1 $(CI_FIRST_STEPS); \
	ci_steps sources $(CI_SOURCE_THREADS) $(CI_SOURCE_STEPS) 2>&1 | tee $(CI_DIR)/sources.log | sed -u 's/^/[sources] /' & \
	ci_steps flow $(CI_FLOW_THREADS) $(CI_FLOW_STEPS) 2>&1 | tee $(CI_DIR)/flow.log | sed -u 's/^/[flow] /' & \
	wait; \
	passed=0; failed=0; \
	for name in tools sources flow; do \
	    if [[ -f $(CI_DIR)/$$name.count ]]; then read -r ok bad < $(CI_DIR)/$$name.count; \
	    else ok=0; bad=1; echo "ci: the $$name steps left no count"; fi; \
	    passed=$$((passed + ok)); failed=$$((failed + bad)); \
	done; \
	echo "ci: took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR) build/eco

# Project checks of the current build, beside sign-off
CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4
CHECK_CPUS    ?= 0-3
CHECK_PIN     := taskset -c $(CHECK_CPUS)
TIMER         ?= sta -no_init -exit
KIT_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS  := $(wildcard model/macros/*.v)
CHECK_NETLIST := $(CHECK_DIR)/netlist/creek_mse.v
SOURCE_DIR    ?= .
POWER_PLUSARGS ?=
POWER_SDC      ?= constraints/creek_mse_func.sdc
CHECK_ENV      = CHECK_DIR=$(CHECK_DIR) CHECK_THREADS=$(CHECK_THREADS) FLOW_DIR=$(FLOW_DIR) SOURCE_DIR=$(SOURCE_DIR) \
                 SIMULATE="$(SIMULATE)" SIMULATE_OPTIONS="$(SIMULATE_OPTIONS)" SIMULATE_NETLIST="$(SIMULATE_NETLIST)" \
                 SIMULATE_RANDOM_START="$(SIMULATE_RANDOM_START)" SIMULATE_TWO_STATE_START="$(SIMULATE_TWO_STATE_START)" \
                 TIMER="$(TIMER)" CLOCK_LIMITS="$(CLOCK_LIMITS)" \
                 POWER_PLUSARGS="$(POWER_PLUSARGS)" POWER_SDC=$(POWER_SDC) \
                 CLOCK_STAGE=$(FINAL_STAGE)
REPORTS       := clock-report idle-power vt-share scan-shift reset-xcheck reset-random

.PHONY: reports checks $(REPORTS) checks-fail-demo signoff

# Make simulation copies of the routed and the synthesized netlist
# The kit models only its RVT cells in Verilog, so every flavour simulates as RVT.
# Instances that share a net's name are renamed, because Verilog holds both in one namespace.
define simulation_copy
	@mkdir -p $(@D)
	@echo "checks: simulation copy of $<"
	@sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@.flavours
	@awk 'FNR == NR { if ($$1 ~ /^(wire|input|output)$$/) { name = $$NF; sub(/;$$/, "", name); net[name] = 1 } next } \
	     $$0 ~ /^ [A-Za-z0-9_]+ [^ ]+ +\(/ && ($$2 in net) { sub(" " $$2 " ", " " $$2 "_cell "); renamed++ } \
	     { print } END { printf "checks: %d instances renamed apart from nets\n", renamed > "/dev/stderr" }' \
	    $@.flavours $@.flavours > $@.tmp && mv $@.tmp $@
	@rm -f $@.flavours
endef
$(CHECK_NETLIST): $(FLOW_DIR)/$(FINAL_STAGE).v
	$(simulation_copy)
$(CHECK_DIR)/netlist/creek_mse_synth.v: $(SYNTH_DIR)/creek_mse.v
	$(simulation_copy)

# List each netlist with the macro and cell models, and the source with the macro and clock gate models
$(CHECK_DIR)/netlist/%.f: $(CHECK_DIR)/netlist/%.v $(MACRO_MODELS)
	@{ echo $<; printf '%s\n' $(MACRO_MODELS); \
	   for model in $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_MODELS)/empty.v; do echo "-v $$model"; done; } > $@
$(CHECK_DIR)/rtl.f: $(RTL_LIST) $(MACRO_MODELS)
	@mkdir -p $(@D)
	@{ echo "-f $(RTL_LIST)"; printf '%s\n' $(MACRO_MODELS); echo "-v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; } > $@

# Measure clock insertion and skew at the slow corner, the fast one for information, and write the lane report
clock-report: THREADS = $(CHECK_THREADS)
clock-report:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PIN) env $(CHECK_ENV) timeout 1800 env $(PLACE_ROUTE) scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock_report.log \
	    | grep --line-buffered -E "^(clock|CLOCK)"; exit $${PIPESTATUS[0]}

# Compare idle standard-cell power with the sustained workload at the typical corner
idle-power: $(CHECK_DIR)/netlist/creek_mse.f
	@$(CHECK_PIN) env $(CHECK_ENV) scripts/idle_power.sh $< $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/$(FINAL_STAGE).spef

# Count the SLVT share of the routed netlist
vt-share:
	@env $(CHECK_ENV) scripts/vt_share.sh $(FLOW_DIR)/$(FINAL_STAGE).v

# Shift through every scan chain of the routed netlist
scan-shift: $(CHECK_DIR)/netlist/creek_mse.f
	@$(CHECK_PIN) env $(CHECK_ENV) scripts/scan_shift.sh $< $(FLOW_DIR)/scan_chains.txt

# Check the control outputs after reset in four states, on the source, the routed and the synthesized netlist
# Give the clocks of another speed grade in RESET_PLUSARGS, with the plusargs of the sign-off testbench.
RESET_PLUSARGS ?=
reset-xcheck: $(CHECK_DIR)/rtl.f $(CHECK_DIR)/netlist/creek_mse.f $(CHECK_DIR)/netlist/creek_mse_synth.f
	@$(CHECK_PIN) env $(CHECK_ENV) RESET_PLUSARGS="$(RESET_PLUSARGS)" scripts/reset_xcheck.sh $^

# Run the resets from a random two-state start of every register of the source
reset-random: $(CHECK_DIR)/rtl.f
	@$(CHECK_PIN) env $(CHECK_ENV) scripts/reset_random.sh $<

# Run the sign-off testbench runs in the simulator, with BENCH_PLUSARGS before the appended +period_ns
# Give the clocks of another speed grade there, for example BENCH_PLUSARGS="+mc_period_ns=0.833 +hclk_period_ns=2.0".
BENCH_PLUSARGS ?=
BENCH_JOBS     ?= 3
BENCH_OUT      ?= $(CHECK_DIR)/bench
.PHONY: bench-runs
bench-runs: $(CHECK_DIR)/rtl.f
	@env $(CHECK_ENV) BENCH_OUT=$(BENCH_OUT) BENCH_JOBS=$(BENCH_JOBS) BENCH_PLUSARGS="$(BENCH_PLUSARGS)" \
	    scripts/bench_runs.sh $<

# Unit benches under tests/unit, each without and with the grade's define, then each bad input
# The register and lane benches run on the release 1.1 sources too, since the ECO changes their units and benches.
# A good run must exit 0 and print its pass line, and a bad input must exit non-zero with the message of its check.
UNIT_OUT   ?= build/unit
UNIT_GRADE  = +define+$(G12_DEFINES)
UNIT_CELLS := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_PLAIN := ctrl_regs_tb:ctrl_regs_tb dedup_filter:dedup_filter_tb dedup_filter_repeat:dedup_filter_repeat_tb \
              lane_ingress_tb:lane_ingress_tb row_batcher:row_batcher_tb stream_state:stream_state_tb \
              ctrl_transfer_tb:ctrl_transfer_tb lane_power_up_tb:lane_power_up_tb
UNIT_ECO   := ctrl_regs_tb lane_ingress_tb ctrl_transfer_tb lane_power_up_tb
# Last commit before the register flags and the lane clear in the cleared state, whose units are the benches' bad inputs
UNIT_BEFORE_MEND := 47d0df8
.PHONY: unit-benches
unit-benches: eco-source
	@rm -rf $(UNIT_OUT) && mkdir -p $(UNIT_OUT)/lists
	@for bench in $(UNIT_ECO); do \
	    sed -E 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/tests/unit/$$bench.f > $(UNIT_OUT)/lists/$${bench}_1.1.f; \
	done
	@{ echo "$(UNIT_GRADE)"; echo "-f $(RTL_LIST)"; printf '%s\n' $(MACRO_MODELS); echo "-v $(UNIT_CELLS)"; } \
	    > $(UNIT_OUT)/lists/grade_chip.f
	@mkdir -p $(UNIT_OUT)/before_mend/rtl && cp rtl/*.sv $(UNIT_OUT)/before_mend/rtl/
	@for unit in ctrl_ahb ctrl_handshake ctrl_mc_regs ctrl_regs lane_ingress; do \
	    git show $(UNIT_BEFORE_MEND):rtl/$$unit.sv > $(UNIT_OUT)/before_mend/rtl/$$unit.sv \
	        || { echo "unit: no rtl/$$unit.sv at $(UNIT_BEFORE_MEND)"; exit 1; }; \
	done
	@for bench in ctrl_transfer_tb lane_power_up_tb; do \
	    sed -E 's#^rtl/#$(UNIT_OUT)/before_mend/rtl/#' tests/unit/$$bench.f > $(UNIT_OUT)/lists/$${bench}_before_mend.f; \
	done
	@for mutant in sent_ecc region_load; do \
	    mkdir -p $(UNIT_OUT)/mutant_$$mutant/rtl && cp rtl/*.sv $(UNIT_OUT)/mutant_$$mutant/rtl/; \
	    sed -E 's#^rtl/#$(UNIT_OUT)/mutant_'$$mutant'/rtl/#' tests/unit/ctrl_transfer_tb.f > $(UNIT_OUT)/lists/ctrl_transfer_tb_mutant_$$mutant.f; \
	done
	@sed -E -e '/^ *sent_ecc_q +<= ecc_event_d;$$/d' \
	    -e "s/^( *)logic( +)sent_ecc_q;$$/&\n\1logic\2sent_ecc_stored;\n\1always_ff @(posedge hclk) sent_ecc_stored <= transfer_launch ? ecc_event_d : sent_ecc_q;\n\1assign sent_ecc_q = sent_ecc_stored ^ 1'b1;/" \
	    rtl/ctrl_ahb.sv > $(UNIT_OUT)/mutant_sent_ecc/rtl/ctrl_ahb.sv
	@sed -E '/^ *region_size_q +<= 5/,/^    end$$/{s/^( *end) else if \(load\) begin$$/\1 else begin/; s/^( *)(throttle_(level|shift)_q +<= )/\1if (load) \2/; s/if \(host_region_load\[2\]\)/if (load \&\& host_region_load[2])/}' \
	    rtl/ctrl_mc_regs.sv > $(UNIT_OUT)/mutant_region_load/rtl/ctrl_mc_regs.sv
	@for entry in ctrl_ahb:sent_ecc:4 ctrl_mc_regs:region_load:8; do \
	    unit=$${entry%%:*} mutant=$$(echo $$entry | cut -d: -f2) lines=$${entry##*:}; \
	    changed=$$(diff rtl/$$unit.sv $(UNIT_OUT)/mutant_$$mutant/rtl/$$unit.sv | grep -c '^[<>]'); \
	    [[ $$changed -eq $$lines ]] || { echo "unit: $$changed lines of rtl/$$unit.sv changed for mutant $$mutant, not $$lines"; exit 1; }; \
	done
	@export SIMULATE="$(SIMULATE)" SIMULATE_OPTIONS="$(SIMULATE_OPTIONS)"; \
	runs=0; failed=0; start_all=$$(date +%s); \
	unit() { \
	    local name=$$1 expect=$$2; shift 2; \
	    local log=$(UNIT_OUT)/$$name.log start=$$(date +%s) status=0; \
	    "$$@" > $$log 2>&1 || status=$$?; \
	    runs=$$((runs + 1)); local took=$$(( $$(date +%s) - start )); \
	    if [[ $$expect == pass:* ]]; then \
	        local mark=$$(grep -m1 -E -- "$${expect#pass:}" $$log); \
	        if [[ $$status -eq 0 && -n $$mark ]] && ! grep -q "BENCH FAIL" $$log; then \
	            echo "unit: $$name PASS in $$took s$$([[ $$mark != "BENCH PASS" ]] && echo ", $$mark")"; \
	        else echo "unit: $$name FAIL (exit $$status) in $$took s, see $$log"; failed=$$((failed + 1)); fi; \
	    elif [[ $$status -ne 0 ]] && grep -q -- "$$expect" $$log; then \
	        echo "unit: $$name failed as it should in $$took s: $$(grep -m1 -- "$$expect" $$log | sed 's/^ *//' | cut -c1-150)"; \
	    else echo "unit: $$name did not fail with \"$$expect\" (exit $$status), see $$log"; failed=$$((failed + 1)); fi; }; \
	bench() { $(SIMULATE) "$$@" $(SIMULATE_OPTIONS); }; \
	echo "unit: benches under tests/unit, $(SIMULATE_OPTIONS), logs in $(UNIT_OUT)"; \
	\
	for structure in released grade; do \
	    define=$$([[ $$structure == grade ]] && echo "$(UNIT_GRADE)"); \
	    for entry in $(UNIT_PLAIN); do \
	        list=tests/unit/$${entry%%:*}.f; [[ -f $(UNIT_OUT)/lists/$${entry%%:*}.f ]] && list=$(UNIT_OUT)/lists/$${entry%%:*}.f; \
	        unit $${entry#*:}_$$structure "pass:^BENCH PASS$$" bench -f $$list --top $${entry#*:} $$define; \
	    done; \
	    for top in $(UNIT_ECO); do \
	        unit $${top}_1.1_$$structure "pass:^BENCH PASS$$" bench -f $(UNIT_OUT)/lists/$${top}_1.1.f --top $$top $$define; \
	    done; \
	    unit egress_compare_$$structure "pass:^BENCH PASS$$" tests/unit/egress_compare.sh $(UNIT_OUT)/egress $$define; \
	done; \
	\
	unit coalescer_checks "pass:^coalescer checks: 0 runs did not end as expected$$" \
	    env UNIT_OUT=$(UNIT_OUT)/coalescer tests/unit/coalescer_checks.sh $(UNIT_OUT)/lists/grade_chip.f; \
	unit stream_state_timeline "pass:^timeline: PASS" env TIMELINE_OUT=$(UNIT_OUT)/timeline tests/unit/stream_state_timeline.sh; \
	unit stream_state_latency "pass:^latency: PASS" env LATENCY_OUT=$(UNIT_OUT)/latency tests/unit/stream_state_latency.sh; \
	\
	for structure in released grade; do \
	    define=$$([[ $$structure == grade ]] && echo "$(UNIT_GRADE)"); \
	    unit ctrl_regs_tb_$${structure}_bad_carry_reference "ERROR snapshot with carry case" \
	        bench -f tests/unit/ctrl_regs_tb.f --top ctrl_regs_tb $$define +bad_carry_reference=1; \
	    unit row_batcher_tb_$${structure}_bad_flush_reference "ERROR cycle [0-9]*: bins_empty with lines inside the batcher" \
	        bench -f tests/unit/row_batcher.f --top row_batcher_tb $$define +bad_flush_reference=1; \
	    unit row_batcher_tb_$${structure}_mutant_index_mask "ERROR cycle [0-9]*: drain address [0-9a-f]*, expected" \
	        bench -f tests/unit/row_batcher.f --top row_batcher_tb $$define +mutant_index_mask; \
	    unit dedup_filter_repeat_tb_$${structure}_wrong_newest_insert "ERROR cycle [0-9]*: lane [01] decision [01], model [01]" \
	        bench -f tests/unit/dedup_filter_repeat.f --top dedup_filter_repeat_tb $$define +wrong_expectation=newest_insert; \
	    unit stream_state_tb_$${structure}_wrong_latency "decided 4 cycles after its take, expected 3" \
	        bench -f tests/unit/stream_state.f --top stream_state_tb $$define +wrong_expectation=latency; \
	    unit egress_compare_$${structure}_bad_ready "ERROR cycle [0-9]*: .* differs from the released structure" \
	        tests/unit/egress_compare.sh $(UNIT_OUT)/egress $$define +bad_ready_at=5000; \
	    unit ctrl_transfer_tb_$${structure}_before_mend_first_write "ERROR at [0-9]* ps: first write after hresetn, REGION_BASE_LO alone, ctrl_regs: mc region copy" \
	        bench -f $(UNIT_OUT)/lists/ctrl_transfer_tb_before_mend.f --top ctrl_transfer_tb $$define; \
	    unit ctrl_transfer_tb_$${structure}_before_mend_cut "ERROR at [0-9]* ps: cut write, .*all written since hresetn, delayed paths: mc" \
	        bench -f $(UNIT_OUT)/lists/ctrl_transfer_tb_before_mend.f --top ctrl_transfer_tb $$define; \
	    unit lane_power_up_tb_$${structure}_before_mend "ERROR trial [0-9]*: batch 0: 0 of 16 credits returned" \
	        bench -f $(UNIT_OUT)/lists/lane_power_up_tb_before_mend.f --top lane_power_up_tb $$define; \
	    unit ctrl_transfer_tb_$${structure}_mutant_sent_ecc "ERROR at [0-9]* ps: ECC injection [0-9]*, .*: the write raised no ecc_inject_request" \
	        bench -f $(UNIT_OUT)/lists/ctrl_transfer_tb_mutant_sent_ecc.f --top ctrl_transfer_tb $$define; \
	    unit ctrl_transfer_tb_$${structure}_mutant_region_load "ERROR at [0-9]* ps: after ECC injection [0-9]*, REGION_BASE_.. with the gated clock running, .*: mc region base copy changed without a transfer" \
	        bench -f $(UNIT_OUT)/lists/ctrl_transfer_tb_mutant_region_load.f --top ctrl_transfer_tb $$define; \
	done; \
	unit ctrl_regs_tb_grade_mutant_snapshot_upper "ERROR snapshot with carry case [0-9]*: counter 5 reads" \
	    bench -f tests/unit/ctrl_regs_tb.f --top ctrl_regs_tb $(UNIT_GRADE) +mutant_snapshot_upper; \
	unit stream_state_tb_grade_wrong_skid_history "ERROR cycle [0-9]*: record [0-9]* signature [0-9a-f]*, expected" \
	    bench -f tests/unit/stream_state.f --top stream_state_tb $(UNIT_GRADE) +wrong_expectation=skid_history; \
	unit stream_state_tb_grade_wrong_skid_line_state "ERROR cycle [0-9]*: stream [0-9]* slot [0-9]*, expected" \
	    bench -f tests/unit/stream_state.f --top stream_state_tb $(UNIT_GRADE) +wrong_expectation=skid_line_state; \
	unit stream_state_timeline_extra_deny "^timeline: FAIL, the grade moves a record in another cycle" \
	    env TIMELINE_OUT=$(UNIT_OUT)/timeline_demo GRADE_PLUSARGS=+timeline_extra_deny=40 tests/unit/stream_state_timeline.sh; \
	unit stream_state_latency_limit "a record took [0-9.]* cycles, over the limit" \
	    env LATENCY_OUT=$(UNIT_OUT)/latency_demo LATENCY_SEEDS=4 LATENCY_PLUSARGS=+latency_limit=7.5 tests/unit/stream_state_latency.sh; \
	\
	echo "unit: $$runs runs in $$(( $$(date +%s) - start_all )) s, $$((runs - failed)) ended as expected, $$failed did not"; \
	test $$failed -eq 0

# Equivalence proofs of the surviving mutants that change only entries outside a queue's count
# (design review, finding T5): the line allocator's entry 7 and the close queue's entry 4, the close queue
# with and without the grade's define. The demonstration must find a difference in each bad input, and in
# each mutant without the wrapper that shows what the module's users read.
MUTANT_PROOF_OUT     ?= build/mutant_proofs
MUTANT_PROOF_THREADS ?= 2
MUTANT_WALL          ?= 900
.PHONY: mutant-proofs mutant-proofs-demo mutant-equivalence
mutant-proofs:
	@scripts/mutant_proofs.sh proofs $(MUTANT_PROOF_OUT)/proofs $(MUTANT_PROOF_THREADS)
mutant-proofs-demo:
	@scripts/mutant_proofs.sh demo $(MUTANT_PROOF_OUT)/demo $(MUTANT_PROOF_THREADS)
mutant-equivalence:
	$(MUTANT_EQUIVALENCE)

# Show the unit bench runs failing on bad inputs: the grade's runs without the define and with the bad carry reference
# The good register bench run must then fail, and the skid cases' wrong expectations must pass unnoticed.
.PHONY: unit-benches-demo
unit-benches-demo:
	@mkdir -p $(UNIT_OUT)
	@echo "demo: grade runs with +bad_carry_reference=1 in place of the define"
	@if $(MAKE) --no-print-directory unit-benches UNIT_OUT=$(UNIT_OUT)/demo UNIT_GRADE=+bad_carry_reference=1 \
	        > $(UNIT_OUT)/demo.log 2>&1; then \
	    cat $(UNIT_OUT)/demo.log; echo "demo: the unit bench runs passed"; exit 1; fi
	@grep -E "^unit: (ctrl_regs_tb_grade FAIL|stream_state_tb_grade_wrong_skid_(history|line_state) did not fail|[0-9]+ runs in)" \
	    $(UNIT_OUT)/demo.log
	@grep -q "^unit: ctrl_regs_tb_grade FAIL" $(UNIT_OUT)/demo.log \
	    && grep -q "^unit: stream_state_tb_grade_wrong_skid_history did not fail" $(UNIT_OUT)/demo.log \
	    && grep -q "^unit: stream_state_tb_grade_wrong_skid_line_state did not fail" $(UNIT_OUT)/demo.log
	@echo "demo: failed as it should"

# Seed regression of the grade: its description's runs and clocks on its sources, from the checkout's root
# It takes the same SEEDS, SEEDS_RUNS, SEEDS_PLUSARGS, JOBS, SEEDS_THREADS and SEEDS_TIMEOUT as make seeds.
G12_SEEDS_OUT ?= $(G12_DIR)/seeds
.PHONY: g12-seeds
g12-seeds: g12-source
	@$(PYTHON_EXE) -B scripts/seed_regression.py --root . --design $(G12_DIR)/design.json --out $(G12_SEEDS_OUT) \
	    --verilate "$(VERILATE)" --library $(UNIT_CELLS) --seeds "$(SEEDS)" --runs "$(SEEDS_RUNS)" \
	    --plusargs "$(SEEDS_PLUSARGS)" --jobs $(JOBS) --threads $(SEEDS_THREADS) --timeout $(SEEDS_TIMEOUT)

# Random-start resets of the grade: its define on the release 1.1 sources and benches, at the clocks of its description
G12_CHECK_DIR ?= $(G12_DIR)/checks
.PHONY: g12-reset-random
g12-reset-random: g12-source
	@mkdir -p $(G12_CHECK_DIR)
	@{ echo "+define+$(G12_DEFINES)"; echo "-f $(ECO_DIR)/creek_mse.f"; } > $(G12_CHECK_DIR)/grade.f
	@plusargs=$$($(PYTHON_EXE) -c 'import json, sys; clocks = {c["port"]: c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"]}; \
	    print("+mc_period_ns=%g +hclk_period_ns=%g" % (clocks["mc_clk"], clocks["hclk"]))' $(G12_DIR)/design.json) || exit 2; \
	echo "reset-random: $(G12_DEFINES) on $(ECO_DIR)/creek_mse.f with $$plusargs from $(G12_DIR)/design.json"; \
	RANDOM_PLUSARGS="$$plusargs" $(MAKE) --no-print-directory reset-random RTL_LIST=$(G12_CHECK_DIR)/grade.f \
	    CHECK_DIR=$(G12_CHECK_DIR) SOURCE_DIR=$(ECO_SRC)

# Run every check, going on after one fails
reports:
	@passed=0; failed=0; \
	for check in $(REPORTS); do \
	    echo "reports: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "reports: $$check failed"; fi; \
	done; \
	echo "reports: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
checks: reports

# Show each check failing on a bad input, in a folder of its own
# A tighter skew limit, a tighter idle limit, a netlist one third SLVT, a chain cut at chain 3 position 1000,
# wr_valid forced unknown after reset, and the RTL assertions without their reset guards.
DEMO_DIR := $(CHECK_DIR)/demo
checks-fail-demo: $(CHECK_DIR)/rtl.f $(CHECK_DIR)/netlist/creek_mse.f $(DEMO_DIR)/unguarded.f
	@mkdir -p $(DEMO_DIR)
	@flop=$$(awk '$$1 == 3 && $$3 == 1000 { gsub(/\\/, "", $$4); print $$4 }' $(FLOW_DIR)/scan_chains.txt); \
	echo "demo: cutting chain 3 ahead of $$flop"; \
	awk -v flop="$$flop" 'index($$0, " \\" flop " ") { found = 1 } found && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)"); found = 0; cut = 1 } \
	    { print } END { exit !cut }' $(CHECK_NETLIST) > $(DEMO_DIR)/cut_chain.v
	@sed 's#^$(CHECK_NETLIST)$$#$(DEMO_DIR)/cut_chain.v#' $(CHECK_DIR)/netlist/creek_mse.f > $(DEMO_DIR)/cut_chain.f
	@failed=0; \
	demo() { echo "demo: $$1"; miss=$$2; shift 2; "$$@" 2>&1 | tee $(DEMO_DIR)/last.log; \
	         if [[ $${PIPESTATUS[0]} -ne 0 ]] && grep -q -- "$$miss" $(DEMO_DIR)/last.log; then echo "demo: failed as it should"; \
	         else echo "demo: did not report the miss"; failed=$$((failed + 1)); fi; }; \
	demo "skew limit of 20 ps" "skew .* MISS" $(MAKE) --no-print-directory clock-report CHECK_DIR=$(DEMO_DIR) CLOCK_LIMITS="mc_skew_ps 20"; \
	demo "one third SLVT" "SLVT share .* MISS" env CHECK_DIR=$(DEMO_DIR) scripts/vt_share.sh tests/cases/vt_share_slvt.v; \
	demo "cut scan chain" "chain 3 .* MISS" $(CHECK_PIN) env $(CHECK_ENV) CHECK_DIR=$(DEMO_DIR) scripts/scan_shift.sh $(DEMO_DIR)/cut_chain.f $(FLOW_DIR)/scan_chains.txt; \
	demo "wr_valid forced unknown" "wr_valid unknown in" $(CHECK_PIN) env $(CHECK_ENV) CHECK_DIR=$(DEMO_DIR) RESET_SEEDS=1 RESET_PLUSARGS=+force_unknown=wr_valid \
	    scripts/reset_xcheck.sh $(CHECK_DIR)/rtl.f; \
	demo "RTL assertions without their reset guards" "unguarded/.*sv:[0-9]*:" $(CHECK_PIN) env $(CHECK_ENV) CHECK_DIR=$(DEMO_DIR) \
	    RANDOM_SEEDS=1 RANDOM_RUNS=together scripts/reset_random.sh $(DEMO_DIR)/unguarded.f; \
	demo "idle limit of 1%" "limit 1% MISS" $(CHECK_PIN) env $(CHECK_ENV) CHECK_DIR=$(DEMO_DIR) IDLE_POWER_LIMIT_PCT=1 \
	    scripts/idle_power.sh $(CHECK_DIR)/netlist/creek_mse.f $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/$(FINAL_STAGE).spef; \
	echo "demo: $$failed checks did not report a miss on a bad input"; \
	test $$failed -eq 0

# Copy the source with every assertion's reset guard taken out
$(DEMO_DIR)/unguarded.f: $(RTL_LIST) $(shell grep -v -e '^\s*\#' -e '^\s*//' $(RTL_LIST) 2>/dev/null) $(CHECK_DIR)/rtl.f
	@mkdir -p $(DEMO_DIR)/unguarded
	@for file in $$(grep -v -e '^\s*\#' -e '^\s*//' $(RTL_LIST)); do \
	    sed -E 's/ && (lane_|mc_)?reset_acted\b//' $$file > $(DEMO_DIR)/unguarded/$$(basename $$file); \
	    echo $(DEMO_DIR)/unguarded/$$(basename $$file); \
	done > $@.tmp
	@! grep -q '&& *\(lane_\|mc_\)\?reset_acted' $(DEMO_DIR)/unguarded/*.sv
	@grep -v -e '^-f ' $(CHECK_DIR)/rtl.f >> $@.tmp && mv $@.tmp $@

# Rebuild from nothing to GDS, run sign-off, then the project's checks
# Give SIGNOFF_OPTIONS="-j 8 --record" to renew runs/signoff.csv after a change that moves the figures
# Release 1.0 is rebuilt and judged first, then its ECO, release 1.1, on the 1.0 database.
# The 1.0 reports run beside the ECO's sign-off run, on their own four cores, and print when both are done.
# The 1.2 GHz grade is rebuilt and judged after them, so that a fault of the grade leaves both releases judged, then its
# compact derivative and last the derivative with spare cells, whose rebuild is compared with its release files.
SIGNOFF_OPTIONS ?= -j $(THREADS)
# Give ECO_SIGNOFF_OPTIONS="-j 8 --record" to record the ECO's figures alone, G12_SIGNOFF_OPTIONS the grade's and
# COMPACT_SIGNOFF_OPTIONS the compact derivative's and SPARES_SIGNOFF_OPTIONS those of release 2.2
ECO_SIGNOFF_OPTIONS ?= $(SIGNOFF_OPTIONS)
G12_SIGNOFF_OPTIONS ?= $(SIGNOFF_OPTIONS)
COMPACT_SIGNOFF_OPTIONS ?= $(SIGNOFF_OPTIONS)
SPARES_SIGNOFF_OPTIONS ?= $(SIGNOFF_OPTIONS)
signoff:
	@$(MAKE) --no-print-directory clean
	@$(MAKE) --no-print-directory gds
	@$(MAKE) --no-print-directory eco-gds
	@status=0; \
	$(SIGNOFF) run signoff/creek_mse.toml $(SIGNOFF_OPTIONS) || status=1; \
	mkdir -p $(CHECK_DIR); \
	$(MAKE) --no-print-directory reports > $(CHECK_DIR)/reports.log 2>&1 & reports=$$!; \
	$(SIGNOFF) run signoff/creek_mse_eco1.toml $(ECO_SIGNOFF_OPTIONS) || status=1; \
	wait $$reports || status=1; \
	echo "signoff: reports of release 1.0"; cat $(CHECK_DIR)/reports.log; \
	echo "signoff: reports of release 1.1"; \
	$(MAKE) --no-print-directory eco-reports || status=1; \
	echo "signoff: 1.2 GHz grade"; \
	{ $(MAKE) --no-print-directory g12-clean && $(MAKE) --no-print-directory g12-gds \
	  && $(SIGNOFF) run $(G12_CONFIG) $(G12_SIGNOFF_OPTIONS); } || status=1; \
	echo "signoff: reports of the 1.2 GHz grade"; \
	$(MAKE) --no-print-directory g12-reports || status=1; \
	$(MAKE) --no-print-directory g12-latency || status=1; \
	echo "signoff: compact derivative of the 1.2 GHz grade"; \
	{ $(MAKE) --no-print-directory compact-clean && $(MAKE) --no-print-directory compact-gds \
	  && $(SIGNOFF) run signoff/creek_mse_g12_compact.toml $(COMPACT_SIGNOFF_OPTIONS); } || status=1; \
	echo "signoff: reports of the compact derivative"; \
	$(MAKE) --no-print-directory compact-reports || status=1; \
	$(MAKE) --no-print-directory compact-latency || status=1; \
	echo "signoff: spare cells, release 2.2"; \
	{ $(MAKE) --no-print-directory spares-clean && $(MAKE) --no-print-directory spares-gds \
	  && $(SIGNOFF) run signoff/creek_mse_g12_spares.toml $(SPARES_SIGNOFF_OPTIONS); } || status=1; \
	echo "signoff: reports of release 2.2"; \
	$(MAKE) --no-print-directory spares-reports || status=1; \
	$(MAKE) --no-print-directory spares-latency || status=1; \
	$(MAKE) --no-print-directory spares-check-floorplan || status=1; \
	$(MAKE) --no-print-directory spares-added-cells || status=1; \
	echo "signoff: rebuilt releases against their release files"; \
	$(MAKE) --no-print-directory release-files || status=1; \
	$(MAKE) --no-print-directory spares-release-compare || status=1; \
	exit $$status

# Netlists and routed DEFs of every release against the checksums of their release files
# make signoff rebuilds each release from the sources, so a changed stage or setting that moves a released layout fails here.
RELEASE_FILES ?= runs/release_files.sha256
.PHONY: release-files
release-files:
	@test -r $(RELEASE_FILES) || { echo "release: cannot read $(RELEASE_FILES)"; exit 1; }
	@echo "release: $$(grep -c -v '^#' $(RELEASE_FILES)) files against $(RELEASE_FILES)"
	@grep -v '^#' $(RELEASE_FILES) | sha256sum --strict -c - || { echo "release: a rebuilt file differs from its release"; exit 1; }

# Write the checksums from the build as it stands
# The rule never builds a stage, and a missing file fails.
RELEASE_FILE_LIST := build/flow/synth/creek_mse.v build/flow/15_eco.def build/eco/synth/creek_mse.v \
                     build/eco/flow/17_eco_route.def build/g12/synth/creek_mse.v build/g12/flow/15_eco.def \
                     build/g12_compact/synth/creek_mse.v build/g12_compact/flow/15_eco.def
RELEASE_FILES_FROM ?= the build of this tree
.PHONY: release-files-sums
release-files-sums:
	@for file in $(RELEASE_FILE_LIST); do test -f $$file || { echo "release: $$file is missing"; exit 1; }; done
	@{ echo "# Generated by make release-files-sums with sha256sum: the synthesized netlists and routed DEFs of 1.0.1, 1.1.1,"; \
	   echo "# 2.0.1 and 2.1.1 from $(RELEASE_FILES_FROM); make release-files checks them"; \
	   sha256sum $(RELEASE_FILE_LIST); } > $(RELEASE_FILES).tmp || { rm -f $(RELEASE_FILES).tmp; exit 1; }
	@mv $(RELEASE_FILES).tmp $(RELEASE_FILES)
	@echo "release: wrote $(RELEASE_FILES) with $$(grep -c -v '^#' $(RELEASE_FILES)) files"

# Show the comparison failing on a copy of the checksums whose 2.1 DEF line has one digit changed
RELEASE_FILES_DEMO := build/release_files_demo
.PHONY: release-files-demo
release-files-demo:
	@mkdir -p $(RELEASE_FILES_DEMO)
	@awk '$$2 == "build/g12_compact/flow/15_eco.def" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); $$0 = $$1 "  " $$2 } 1' \
	    $(RELEASE_FILES) > $(RELEASE_FILES_DEMO)/changed.sha256
	@[[ $$(diff $(RELEASE_FILES) $(RELEASE_FILES_DEMO)/changed.sha256 | grep -c '^>') -eq 1 ]] \
	    || { echo "demo: no single 2.1 DEF line to change"; exit 1; }
	@echo "demo: the 2.1 DEF's checksum changed in a copy"
	@if $(MAKE) --no-print-directory release-files RELEASE_FILES=$(RELEASE_FILES_DEMO)/changed.sha256 > $(RELEASE_FILES_DEMO)/demo.log 2>&1; then \
	    cat $(RELEASE_FILES_DEMO)/demo.log; echo "demo: the comparison passed a changed checksum"; exit 1; fi
	@grep "FAILED\|differs" $(RELEASE_FILES_DEMO)/demo.log
	@grep -q "^build/g12_compact/flow/15_eco.def: FAILED" $(RELEASE_FILES_DEMO)/demo.log && echo "demo: failed as it should"

# Release checksums of the spare-cell layout (release 2.2)
# The rules read the routed DEF and GDS as they stand and never build a stage. A missing file fails.
SPARES_RELEASE_FLOW := build/g12_spares/flow
SPARES_RELEASE_DEF  := $(SPARES_RELEASE_FLOW)/$(FINAL_STAGE).def
SPARES_RELEASE_GDS  := $(SPARES_RELEASE_FLOW)/$(FINAL_STAGE).gds
SPARES_RELEASE_SUMS := runs/spares_release_sums.txt
GDS_LAYERS_DIR      := build/gds_layers
GDS_LAYERS          := $(PYTHON_EXE) -B scripts/gds_layers.py

# Signal metals and vias that the router may change in a metal-only change
ROUTER_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: spares-release-sums spares-release-compare spares-release-compare-demo gds-layers-compare

# Write the DEF checksum and the GDS layer digests
spares-release-sums:
	@for file in $(SPARES_RELEASE_DEF) $(SPARES_RELEASE_GDS); do \
	    test -f $$file || { echo "sums: $$file is missing"; exit 1; }; done
	@echo "sums: $(SPARES_RELEASE_DEF) and the layers of $(SPARES_RELEASE_GDS)"
	@{ echo "# Generated by scripts/gds_layers.py digest for make spares-release-sums (release 2.2.1 routed DEF and GDS)"; \
	    $(GDS_LAYERS) digest $(SPARES_RELEASE_GDS) --def $(SPARES_RELEASE_DEF); } > $(SPARES_RELEASE_SUMS).tmp \
	    || { rm -f $(SPARES_RELEASE_SUMS).tmp; echo "sums: failed"; exit 1; }
	@mv $(SPARES_RELEASE_SUMS).tmp $(SPARES_RELEASE_SUMS)
	@echo "sums: wrote $(SPARES_RELEASE_SUMS) with $$(grep -c '^[0-9]' $(SPARES_RELEASE_SUMS)) layers"

# Check the build against the recorded sums
spares-release-compare:
	@test -f $(SPARES_RELEASE_SUMS) || { echo "compare: $(SPARES_RELEASE_SUMS) is missing"; exit 1; }
	@mkdir -p $(GDS_LAYERS_DIR)
	@$(GDS_LAYERS) check $(SPARES_RELEASE_SUMS) --def $(SPARES_RELEASE_DEF) --gds $(SPARES_RELEASE_GDS) 2>&1 \
	    | tee $(GDS_LAYERS_DIR)/release_compare.log; status=$${PIPESTATUS[0]}; \
	if [[ $$status -ne 0 ]]; then echo "compare: the build differs from $(SPARES_RELEASE_SUMS) (exit $$status)"; exit 1; fi

# Compare two GDS files layer by layer
# GDS_LAYERS_ALLOW names the layers that may change (M1 or 19/0), for instance $(ROUTER_LAYERS) for a metal-only change.
GDS_LAYERS_A     ?=
GDS_LAYERS_B     ?=
GDS_LAYERS_ALLOW ?=
gds-layers-compare:
	@test -n "$(GDS_LAYERS_A)" -a -n "$(GDS_LAYERS_B)" || { echo "compare: give GDS_LAYERS_A and GDS_LAYERS_B"; exit 1; }
	@echo "compare: A $(GDS_LAYERS_A), B $(GDS_LAYERS_B), allowed to change: $(or $(GDS_LAYERS_ALLOW),none)"
	@$(GDS_LAYERS) compare $(GDS_LAYERS_A) $(GDS_LAYERS_B) $(if $(strip $(GDS_LAYERS_ALLOW)),--allow $(GDS_LAYERS_ALLOW))

# Show the release check and the layer comparison failing on bad copies of the build
# The demo writes its own sums of the files as they stand, so it runs whether or not the recorded sums are current.
# The moved shape is on M8, which a metal-only change must leave alone.
GDS_LAYERS_DEMO := $(GDS_LAYERS_DIR)/demo
spares-release-compare-demo:
	@rm -rf $(GDS_LAYERS_DEMO) && mkdir -p $(GDS_LAYERS_DEMO)

	@echo "demo: sums of $(SPARES_RELEASE_DEF) and $(SPARES_RELEASE_GDS)"
	@$(GDS_LAYERS) digest $(SPARES_RELEASE_GDS) --def $(SPARES_RELEASE_DEF) > $(GDS_LAYERS_DEMO)/sums.txt

	@echo "demo: moving spare_00_inv_0 one site east in a copy of the DEF"
	@awk '!moved && $$1 == "-" && $$2 == "spare_00_inv_0" { match($$0, /\( -?[0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1); moved = 1 } \
	    { print }' $(SPARES_RELEASE_DEF) > $(GDS_LAYERS_DEMO)/moved.def
	@diff $(SPARES_RELEASE_DEF) $(GDS_LAYERS_DEMO)/moved.def | grep '^[<>]'; \
	[[ $$(diff $(SPARES_RELEASE_DEF) $(GDS_LAYERS_DEMO)/moved.def | grep -c '^>') -eq 1 ]] \
	    || { echo "demo: no single placement of spare_00_inv_0 to move"; exit 1; }

	@echo "demo: moving one M8 shape in a copy of the GDS"
	@$(GDS_LAYERS) move $(SPARES_RELEASE_GDS) $(GDS_LAYERS_DEMO)/moved.gds M8

	@passed=0; \
	demo() { local name=$$1 pattern=$$2 total=$$3; shift 3; echo "demo: $$name"; \
	    $(GDS_LAYERS) "$$@" > $(GDS_LAYERS_DEMO)/$$name.log 2>&1; status=$$?; \
	    if [[ $$status -eq 0 ]]; then tail -1 $(GDS_LAYERS_DEMO)/$$name.log; echo "demo: the comparison passed"; passed=$$((passed + 1)); \
	    elif [[ $$status -eq 1 ]] && grep -E "$$pattern" $(GDS_LAYERS_DEMO)/$$name.log && grep -E "$$total" $(GDS_LAYERS_DEMO)/$$name.log; then \
	        echo "demo: failed as it should"; \
	    else tail -3 $(GDS_LAYERS_DEMO)/$$name.log; echo "demo: failed without naming the one change (exit $$status)"; \
	        passed=$$((passed + 1)); fi; }; \
	demo moved_def "^check: DEF .* differs" "^check: 1 difference " check $(GDS_LAYERS_DEMO)/sums.txt \
	    --def $(GDS_LAYERS_DEMO)/moved.def --gds $(SPARES_RELEASE_GDS); \
	demo moved_gds "^check: M8 \(80/0\) differs" "^check: 1 difference " check $(GDS_LAYERS_DEMO)/sums.txt \
	    --def $(SPARES_RELEASE_DEF) --gds $(GDS_LAYERS_DEMO)/moved.gds; \
	demo metal_only "^compare: M8 \(80/0\) +changed" "^compare: 1 of [0-9]+ layers differ, 1 not allowed" \
	    compare $(SPARES_RELEASE_GDS) $(GDS_LAYERS_DEMO)/moved.gds --allow $(ROUTER_LAYERS); \
	echo "demo: $$passed of 3 bad inputs passed"; \
	test $$passed -eq 0

# Protocol models, outside CI
.PHONY: model
model:
	scripts/run_models.sh

# Workload and line-pool runs at several bin counts, outside CI
.PHONY: bins
bins:
	scripts/bin_sweep.sh 8 16 24

# Hand-off views of the routed database, with the reports of the same layout
# The kit has one set of extraction rules, so every corner's SPEF file holds the same extraction.
# The timing views' tables are moved onto the flat block's port timing in the sign-off timer, one corner a session.
# A grade gives its own folder, file names, corners, and the make rules named in the headers.
HANDOFF_DIR          ?= build/handoff
HANDOFF_NAME         ?= creek_mse
HANDOFF_TITLE        ?= Creek-MSE
HANDOFF_CORNERS      ?= slow fast
HANDOFF_CONSTRAINTS  ?= constraints/creek_mse_common.sdc
HANDOFF_RULE         ?= handoff
HANDOFF_REPORTS_RULE ?= reports
HANDOFF_NOTE         ?=
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_TIMER   ?= openroad -no_splash -exit -threads $(THREADS)
HANDOFF_REPORTS := clock_report.txt lane_skew_report.txt idle_power.txt
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_NAME),.gds .odb .def .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                   .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) _func.sdc _shift.sdc) \
                   $(HANDOFF_REPORTS) manifest.txt
.PHONY: handoff handoff-views
handoff: handoff-views
	@$(MAKE) --no-print-directory eco-handoff

handoff-views: $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/$(GDS_SOURCE).gds
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: views of $(FINAL_STAGE) into $(HANDOFF_DIR)"
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@for report in $(HANDOFF_REPORTS); do \
	    [[ -s $(CHECK_DIR)/$$report && $(CHECK_DIR)/$$report -nt $(FLOW_DIR)/$(FINAL_STAGE).odb ]] \
	        || { echo "handoff: $(CHECK_DIR)/$$report is missing or older than $(FINAL_STAGE), run make $(HANDOFF_REPORTS_RULE)"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: timing view at the $$corner corner"; \
	    HANDOFF_CORNER=$$corner HANDOFF_STAGE=$(FINAL_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) $(PLACE_ROUTE) flow/handoff.tcl \
	        > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; \
	    grep "^handoff:" $(HANDOFF_LOGS)/views_$$corner.log; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: flat port limits at the $$corner corner"; \
	    FLOW_DIR=$(FLOW_DIR) HANDOFF_CORNER=$$corner HANDOFF_STAGE=$(FINAL_STAGE) HANDOFF_LIMITS=$(HANDOFF_LOGS)/limits_$$corner.txt \
	        $(HANDOFF_TIMER) scripts/handoff_port_limits.tcl > $(HANDOFF_LOGS)/limits_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/limits_$$corner.log; exit 1; }; \
	    grep "^limits:" $(HANDOFF_LOGS)/limits_$$corner.log; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON_EXE) -B scripts/handoff_lib.py $(HANDOFF_DIR)/$(HANDOFF_NAME)_$${corner}_raw.lib $(HANDOFF_LOGS)/limits_$$corner.txt \
	        $(HANDOFF_CONSTRAINTS) $(HANDOFF_DIR)/$(HANDOFF_NAME)_$$corner.lib $(if $(HANDOFF_NOTE),"$(HANDOFF_NOTE)") \
	        > $(HANDOFF_LOGS)/lib_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lib_$$corner.log; exit 1; }; \
	    grep "^lib:" $(HANDOFF_LOGS)/lib_$$corner.log; \
	done
	@rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner)_raw.lib)
	@$(PYTHON_EXE) -B scripts/handoff_lef.py $(HANDOFF_DIR)/$(HANDOFF_NAME)_raw.lef $(FLOW_DIR)/$(FINAL_STAGE).def \
	    $(HANDOFF_DIR)/$(HANDOFF_NAME).lef > $(HANDOFF_LOGS)/lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	@grep "^lef:" $(HANDOFF_LOGS)/lef.log
	@rm -f $(HANDOFF_DIR)/$(HANDOFF_NAME)_raw.lef
	@for mode in func shift; do \
	    echo "handoff: self-contained $$mode constraints"; \
	    FLOW_DIR=$(FLOW_DIR) HANDOFF_MODE=$$mode HANDOFF_STAGE=$(FINAL_STAGE) HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_NAME)_$$mode.sdc \
	        HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MAKE="make $(HANDOFF_RULE)" \
	        THREADS=$(THREADS) $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	    grep "^handoff:" $(HANDOFF_LOGS)/sdc_$$mode.log; \
	done
	@echo "handoff: layout, netlist and parasitics"
	@cp $(FLOW_DIR)/$(GDS_SOURCE).gds $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	@cp $(FLOW_DIR)/$(FINAL_STAGE).odb $(HANDOFF_DIR)/$(HANDOFF_NAME).odb
	@cp $(FLOW_DIR)/$(FINAL_STAGE).def $(HANDOFF_DIR)/$(HANDOFF_NAME).def
	@cp $(FLOW_DIR)/$(FINAL_STAGE).v $(HANDOFF_DIR)/$(HANDOFF_NAME).v
	@for corner in $(HANDOFF_CORNERS); do cp $(FLOW_DIR)/$(FINAL_STAGE).spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_$$corner.spef; done
	@echo "handoff: reports of the same layout from $(CHECK_DIR)"
	@{ echo "# From $(CHECK_DIR)/clock_report.txt (make $(HANDOFF_REPORTS_RULE)) on $(FINAL_STAGE): clock insertion and skew, static timing"; \
	   cat $(CHECK_DIR)/clock_report.txt; } > $(HANDOFF_DIR)/clock_report.txt
	@{ echo "# From $(CHECK_DIR)/lane_skew_report.txt (make $(HANDOFF_REPORTS_RULE)) on $(FINAL_STAGE): static timing, no simulation window"; \
	   cat $(CHECK_DIR)/lane_skew_report.txt; } > $(HANDOFF_DIR)/lane_skew_report.txt
	@awk '{ window[$$1] = $$2 } END { printf "# From $(CHECK_DIR)/idle_power.txt (make $(HANDOFF_REPORTS_RULE)) on $(FINAL_STAGE): typical corner, mW; " \
	    "workload window %s to %s ns, idle window %s to %s ns\n", window["workload_from_ns"], window["workload_to_ns"], \
	    window["idle_from_ns"], window["idle_to_ns"] }' $(CHECK_DIR)/idle_power.txt > $(HANDOFF_DIR)/idle_power.txt
	@cat $(CHECK_DIR)/idle_power.txt >> $(HANDOFF_DIR)/idle_power.txt
	@{ echo "# $(HANDOFF_TITLE) hand-off views of $(FINAL_STAGE), written by make $(HANDOFF_RULE)"; \
	   $(if $(HANDOFF_NOTE),echo "# $(HANDOFF_NOTE)";) \
	   cd $(HANDOFF_DIR) && for view in $(filter-out manifest.txt,$(HANDOFF_VIEWS)); do \
	       if [[ -s $$view ]]; then printf '%-24s %12d bytes  md5 %s\n' $$view $$(stat -c %s $$view) $$(md5sum < $$view | cut -c1-32); fi; \
	   done; } > $(HANDOFF_DIR)/manifest.txt
	@$(MAKE) --no-print-directory handoff-check

# Check that every view is there and not empty
.PHONY: handoff-check
handoff-check:
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    [[ -s $(HANDOFF_DIR)/$$view ]] || { echo "handoff: $$view is missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: $$missing views missing"; exit 1; }
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Release 1.1: the release level as a functional ECO on the routed 1.0 database
# The patches in eco/ are applied to a copy of the sources, which is synthesized with the 1.0 settings. That
# netlist is the reference of the ECO, whose cones the patch stage copies into the 1.0 database.
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_PATCHES    := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/tests.patch)
ECO_COPIED     := rtl model tb tests design.json
ECO_SOURCES    := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
ECO_STAGE_SOURCES := flow/settings.tcl flow/stage.tcl flow/corners.tcl flow/eco_settings.tcl \
                  constraints/creek_mse_common.sdc constraints/creek_mse.sdc constraints/creek_mse_func.sdc
ECO_LEFS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach m,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
ECO_FINAL      := 17_eco_route
ECO_RTL        := $(addprefix $(ECO_SRC)/,$(shell grep -v -e '^\s*\#' -e '^\s*//' rtl/creek_mse.f 2>/dev/null))
.PHONY: eco-source eco-synth eco-patch eco-route eco-gds eco-signoff

# The checks and views of the ECO run in a second make with the ECO's folders, which must not define these rules again
ifndef ECO_SUBMAKE

# Copy the sources and apply the patches, with the design description pointing at the copy
eco-source: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(call stamped,$(ECO_PATCHES) $(ECO_SOURCES))
	@echo "eco: applying $(ECO_PATCHES) to a copy of $(ECO_COPIED)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sed -E 's#^(rtl/)#$(ECO_SRC)/\1#' $(ECO_SRC)/rtl/creek_mse.f > $(ECO_DIR)/creek_mse.f
	@sed -E 's#"(rtl|model|tb|tests)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@
	@find $(ECO_SRC)/tb $(ECO_SRC)/tests -name '*.f' -exec sed -E -i 's#^(\+incdir\+)?((model|tb|tests)/)#\1$(ECO_SRC)/\2#' {} +
	@echo "eco: patched sources in $(ECO_SRC)"
# The patched files come with the description, and their content decides what is rebuilt
$(ECO_RTL): $(ECO_DIR)/design.json ;

# Synthesize the patched copy with the 1.0 settings
eco-synth: $(ECO_SYNTH_DIR)/creek_mse.v
$(ECO_SYNTH_DIR)/creek_mse.v: RTL_LIST = $(ECO_DIR)/creek_mse.f
$(ECO_SYNTH_DIR)/creek_mse.v: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/creek_mse.v: $(call stamped,$(ECO_DIR)/design.json $(ECO_RTL) tools/synth.tcl \
                                 constraints/creek_mse_common.sdc constraints/creek_mse.sdc $(SYNTH_SDC))
	@mkdir -p $(ECO_SYNTH_DIR) $(LOG_DIR)
	@echo "synthesis: $(RTL_LIST)"
	@$(SYNTHESIZE) > $(LOG_DIR)/eco_synth.log 2>&1 || { tail -20 $(LOG_DIR)/eco_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(LOG_DIR)/eco_synth.log

# Take the changed cones from the patched netlist, and patch, place and route them into the 1.0 database
$(ECO_FLOW_DIR)/patch_cones.tcl: $(call stamped,$(ECO_SYNTH_DIR)/creek_mse.v eco/endpoints.txt scripts/eco_cones.py)
	@mkdir -p $(@D)
	@$(PYTHON_EXE) -B scripts/eco_cones.py $(ECO_SYNTH_DIR)/creek_mse.v eco/endpoints.txt $(ECO_LEFS) > $@.tmp && mv $@.tmp $@
define eco_stage_rule
$(ECO_FLOW_DIR)/$(1).odb: $(2) $$(call stamped,flow/$(3).tcl $(ECO_STAGE_SOURCES))
	@mkdir -p $(ECO_FLOW_DIR) $(LOG_DIR)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	ECO_FLOW_DIR=$(ECO_FLOW_DIR) $$(PLACE_ROUTE) flow/$(3).tcl > $(LOG_DIR)/$(3).log 2>&1 || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }; \
	grep -E "^flow: (added|removed|the repair|[0-9]+ (nets|antenna|routing))" $(LOG_DIR)/$(3).log; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call eco_stage_rule,16_eco_patch,$(call stamped,$(ECO_FLOW_DIR)/patch_cones.tcl) $(eco_db),eco_patch))
$(eval $(call eco_stage_rule,17_eco_route,$(ECO_FLOW_DIR)/16_eco_patch.odb,eco_route))
eco-patch: $(ECO_FLOW_DIR)/16_eco_patch.odb
eco-route: $(ECO_FLOW_DIR)/$(ECO_FINAL).odb

# Stream the ECO layout
eco-gds: $(ECO_FLOW_DIR)/$(ECO_FINAL).gds
$(ECO_FLOW_DIR)/$(ECO_FINAL).gds: $(ECO_FLOW_DIR)/$(ECO_FINAL).odb $(call stamped,scripts/gds_merge.py)
	@echo "layout: stream $(ECO_FINAL)"
	@$(PYTHON_EXE) scripts/gds_merge.py $(ECO_FLOW_DIR)/$(ECO_FINAL).def $@ > $(LOG_DIR)/eco_gds_merge.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/eco_gds_merge.log; exit 1; }
	@grep "^gds:" $(LOG_DIR)/eco_gds_merge.log

endif

# Own checks and hand-off views of the ECO layout, with the patched sources and benches
ECO_VARIABLES := FLOW_DIR=$(ECO_FLOW_DIR) FINAL_STAGE=$(ECO_FINAL) GDS_SOURCE=$(ECO_FINAL) SYNTH_DIR=$(ECO_SYNTH_DIR) \
                 RTL_LIST=$(ECO_DIR)/creek_mse.f SOURCE_DIR=$(ECO_SRC) CHECK_DIR=$(ECO_DIR)/checks ECO_SUBMAKE=1
.PHONY: eco-reports eco-handoff
eco-reports: $(ECO_FLOW_DIR)/$(ECO_FINAL).odb
	@$(MAKE) --no-print-directory reports $(ECO_VARIABLES)
eco-handoff: $(ECO_FLOW_DIR)/$(ECO_FINAL).gds
	@$(MAKE) --no-print-directory handoff-views $(ECO_VARIABLES) HANDOFF_DIR=$(ECO_DIR)/handoff

# Draw the ECO layout with the cells that it adds to 1.0 marked, and a small copy
.PHONY: eco-picture
eco-picture: $(ECO_FLOW_DIR)/$(ECO_FINAL).odb
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/eco_layout_picture.log
	@for size in 1200 400; do \
	    picture=runs/creek_mse_eco_$$([[ $$size == 1200 ]] && echo routed || echo layout).png; \
	    echo "layout: picture $$size of $(ECO_FINAL)"; \
	    PICTURE_START=$(FLOW_DIR)/$(FINAL_STAGE).def PICTURE_TITLE="$(ECO_FINAL), $(PICTURE_RUN)" $(PYTHON_EXE) scripts/layout_picture.py \
	        $(ECO_FLOW_DIR)/$(ECO_FINAL).def $$picture $$size >> $(LOG_DIR)/eco_layout_picture.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/eco_layout_picture.log; exit 1; }; \
	done
	@grep "^picture: wrote\|added" $(LOG_DIR)/eco_layout_picture.log

# 1.2 GHz speed grade
# The grade is the release 1.1 source with the define CREEK_MSE_G12. Its description, synthesis and layout run in a
# second make with the grade's folders, so that the rules above serve it as they serve 1.0.
# The compact derivative runs the same rules with its own folder, flow settings, configuration and names (below).
G12_DIR       ?= build/g12
G12_GRADE     ?= g12
G12_PREFIX    ?= g12
G12_TITLE     ?= 1.2 GHz grade
G12_SETTINGS  ?= flow/settings_g12.tcl
G12_FLOW_DIR  := $(G12_DIR)/flow
G12_SYNTH_DIR := $(G12_DIR)/synth
G12_DEFINES   := CREEK_MSE_G12
G12_SDC       ?= constraints/creek_mse_g12_func.sdc
G12_CONFIG    ?= signoff/creek_mse_$(G12_GRADE).toml
G12_VARIABLES := FLOW_DIR=$(G12_FLOW_DIR) SYNTH_DIR=$(G12_SYNTH_DIR) RTL_LIST=$(ECO_DIR)/creek_mse.f \
                 SYNTH_SDC=$(G12_SDC) DEFINES=$(G12_DEFINES) FLOW_GRADE=$(G12_GRADE) \
                 POWER_PLUSARGS="+mc_period_ns=0.833 +hclk_period_ns=2.0" POWER_SDC=$(G12_SDC) \
                 GRADE_SOURCES="$(G12_SETTINGS) constraints/creek_mse_g12.sdc $(G12_SDC)" \
                 EARLY_CONFIG=$(G12_CONFIG) EARLY_OUT=$(G12_DIR)/signoff_early ECO_SUBMAKE=1 G12_SUBMAKE=1
G12_TARGETS   := $(addprefix g12-,source synth place gds equiv early check-floorplan check-floorplan-demo \
                 check-floorplan-spares-demo added-cells \
                 spef-corners spef-corners-demo drain-crossing clock-path)
.PHONY: $(G12_TARGETS) grade-source g12-signoff-quick g12-clean

ifdef G12_SUBMAKE

# Write the grade's description from that of release 1.1
# It is written again only when its content changes, which the define and the constraints given here decide too.
grade-source: $(G12_DIR)/design.json
$(G12_DIR)/design.json: $(call stamped,$(ECO_DIR)/design.json scripts/grade_design.py) FORCE
	@mkdir -p $(@D)
	@$(PYTHON_EXE) -B scripts/grade_design.py $(ECO_DIR)/design.json $@ $(foreach name,$(DEFINES),--define $(name)) \
	    --sdc $(SYNTH_SDC)

else

# Run each step of the grade in its second make, after the release 1.1 sources
# The description comes first, since sign-off reads it, then synthesis, the layout stages and the checks.
G12_GOALS_source          := grade-source
G12_GOALS_synth           := grade-source synth
G12_GOALS_place           := grade-source place
G12_GOALS_gds             := grade-source gds
G12_GOALS_equiv           := grade-source equiv
G12_GOALS_early           := grade-source early
G12_GOALS_check-floorplan := grade-source check-floorplan
G12_GOALS_check-floorplan-demo := grade-source check-floorplan-demo
G12_GOALS_check-floorplan-spares-demo := grade-source check-floorplan-spares-demo
G12_GOALS_added-cells     := added-cells
G12_GOALS_spef-corners    := spef-corners
G12_GOALS_spef-corners-demo := spef-corners-demo
G12_GOALS_drain-crossing  := drain-crossing
G12_GOALS_clock-path      := clock-path
$(G12_TARGETS): eco-source
	@$(MAKE) --no-print-directory $(G12_GOALS_$(@:g12-%=%)) $(G12_VARIABLES)

# Sign-off checks of the grade that need only its sources
G12_QUICK_CHECKS ?= lock,design,bench,coverage,mutants
G12_QUICK_OUT    ?= $(G12_DIR)/signoff_ci
g12-signoff-quick: g12-source
	$(SIGNOFF) run $(G12_CONFIG) -j $(THREADS) --only $(G12_QUICK_CHECKS) --out $(G12_QUICK_OUT)

g12-clean:
	rm -rf $(G12_FLOW_DIR) $(G12_SYNTH_DIR) $(G12_DIR)/design.json

# Synthesize 1.0 and 1.1 at their release commits and from this tree, and compare the netlists
RELEASE_DIR ?= $(G12_DIR)/releases
.PHONY: release-netlists release-netlists-demo
release-netlists:
	@RELEASE_DIR=$(RELEASE_DIR) THREADS=$(THREADS) scripts/release_netlists.sh

# Show the comparison failing on a copy of the netlists whose 1.1 netlist from this tree differs in its header line
RELEASE_DEMO_DIR := $(RELEASE_DIR)/demo
release-netlists-demo:
	@rm -rf $(RELEASE_DEMO_DIR)
	@for netlist in v1.0/tree/build/flow v1.1/tree/build/eco head/flow head/eco; do \
	    mkdir -p $(RELEASE_DEMO_DIR)/$$netlist/synth && cp $(RELEASE_DIR)/$$netlist/synth/creek_mse.v $(RELEASE_DEMO_DIR)/$$netlist/synth/ \
	        || { echo "demo: run make release-netlists first"; exit 1; }; \
	done
	@sed -i '1s/$$/ demo/' $(RELEASE_DEMO_DIR)/head/eco/synth/creek_mse.v
	@echo "demo: the 1.1 netlist from this tree with its header line changed"
	@if RELEASE_DIR=$(RELEASE_DEMO_DIR) RELEASE_COMPARE_ONLY=1 scripts/release_netlists.sh > $(RELEASE_DEMO_DIR)/compare.log 2>&1; then \
	    cat $(RELEASE_DEMO_DIR)/compare.log; echo "demo: the comparison passed a changed netlist"; exit 1; fi
	@cat $(RELEASE_DEMO_DIR)/compare.log
	@grep -q "^release: 1.1 DIFFERS" $(RELEASE_DEMO_DIR)/compare.log && grep -q "^release: 1.0 identical" $(RELEASE_DEMO_DIR)/compare.log
	@echo "demo: failed as it should"

endif

# Own checks of the 1.2 GHz grade
# The reports run on the grade's routed layout with its folders and clocks, and the simulations read its define on the
# release 1.1 sources through the same file list as make g12-reset-random. That list is not the one that synthesis
# reads, so SYNTH_SOURCES is emptied and the grade's synthesized netlist is taken as it is, never made again here.
G12_REPORTS          := clock-report idle-power vt-share scan-shift g12-reset-xcheck
G12_REPORT_VARIABLES := $(G12_VARIABLES) RTL_LIST=$(G12_CHECK_DIR)/grade.f SOURCE_DIR=$(ECO_SRC) CHECK_DIR=$(G12_CHECK_DIR) \
                        SYNTH_SOURCES=
.PHONY: g12-reports g12-reset-xcheck g12-reset-xcheck-demo g12-reset-xcheck-netlist-demo g12-latency g12-latency-demo g12-picture
g12-reports: g12-source
	@mkdir -p $(G12_CHECK_DIR)
	@{ echo "+define+$(G12_DEFINES)"; echo "-f $(ECO_DIR)/creek_mse.f"; } > $(G12_CHECK_DIR)/grade.f
	@passed=0; failed=0; \
	for check in $(G12_REPORTS) g12-reset-random; do \
	    echo "g12-reports: $$check"; \
	    if [[ $$check == g12-* ]]; then run=( $(MAKE) --no-print-directory $$check ); \
	    else run=( $(MAKE) --no-print-directory $$check $(G12_REPORT_VARIABLES) ); fi; \
	    if "$${run[@]}"; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "g12-reports: $$check failed"; fi; \
	done; \
	echo "g12-reports: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock plusargs of the four-state reset bench from the grade's description
# The bench runs both lanes at the mc_clk period by default, lane 1 0.2% fast, so a description with other lane periods fails.
G12_RESET_CLOCKS = $(PYTHON_EXE) -c 'import json, sys; clocks = {c["port"]: c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"]}; \
    lanes = clocks["lane0_clk"] == clocks["mc_clk"] == clocks["lane1_clk"]; \
    print("+mc_period_ns=%g +hclk_period_ns=%g" % (clocks["mc_clk"], clocks["hclk"])) if lanes \
    else sys.exit("reset-xcheck: the lane clocks of %s are not at the mc_clk period" % sys.argv[1])' $(G12_DIR)/design.json

# Four-state resets of the grade: its define on the release 1.1 sources, its netlists, and the clocks of its description
g12-reset-xcheck: g12-source
	@mkdir -p $(G12_CHECK_DIR)
	@{ echo "+define+$(G12_DEFINES)"; echo "-f $(ECO_DIR)/creek_mse.f"; } > $(G12_CHECK_DIR)/grade.f
	@clocks=$$($(G12_RESET_CLOCKS)) || exit 2; \
	echo "reset-xcheck: $(G12_DEFINES) on $(ECO_DIR)/creek_mse.f with $$clocks from $(G12_DIR)/design.json"; \
	$(MAKE) --no-print-directory reset-xcheck $(G12_REPORT_VARIABLES) RESET_PLUSARGS="$$clocks"

# Show the four-state check failing at the grade's clocks on a copy of the grade's source whose egress keeps wr_valid
# through mc_clk's reset, so that the port's valid stays unknown from the unknown start.
G12_RESET_DEMO_DIR := $(G12_CHECK_DIR)/reset_demo
g12-reset-xcheck-demo: g12-source
	@mkdir -p $(G12_RESET_DEMO_DIR)/rtl
	@sed "/if (rst) begin/{n;/next_port_valid\[ready\] = 1'b0;/d}" $(ECO_SRC)/rtl/egress.sv > $(G12_RESET_DEMO_DIR)/rtl/egress.sv
	@[[ $$(diff $(ECO_SRC)/rtl/egress.sv $(G12_RESET_DEMO_DIR)/rtl/egress.sv | grep -c '^<') -eq 1 ]] \
	    || { echo "demo: no single reset term of port_valid_q to take out of egress.sv"; exit 1; }
	@{ echo "+define+$(G12_DEFINES)"; sed 's#^$(ECO_SRC)/rtl/egress.sv$$#$(G12_RESET_DEMO_DIR)/rtl/egress.sv#' $(ECO_DIR)/creek_mse.f; } \
	    > $(G12_RESET_DEMO_DIR)/grade.f
	@grep -q '^$(G12_RESET_DEMO_DIR)/rtl/egress.sv$$' $(G12_RESET_DEMO_DIR)/grade.f || { echo "demo: egress.sv is not in $(ECO_DIR)/creek_mse.f"; exit 1; }
	@{ echo "-f $(G12_RESET_DEMO_DIR)/grade.f"; printf '%s\n' $(MACRO_MODELS); echo "-v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; } \
	    > $(G12_RESET_DEMO_DIR)/rtl.f
	@clocks=$$($(G12_RESET_CLOCKS)) || exit 2; \
	echo "demo: egress without the reset of port_valid_q, with $$clocks"; \
	$(CHECK_PIN) env $(CHECK_ENV) CHECK_DIR=$(G12_RESET_DEMO_DIR) SOURCE_DIR=$(ECO_SRC) RESET_SEEDS=1 RESET_PLUSARGS="$$clocks" \
	    scripts/reset_xcheck.sh $(G12_RESET_DEMO_DIR)/rtl.f 2>&1 | tee $(G12_RESET_DEMO_DIR)/demo.log; status=$${PIPESTATUS[0]}; \
	if [[ $$status -eq 1 ]] && grep -q "^reset: rtl_all: case all, wr_valid unknown in" $(G12_RESET_DEMO_DIR)/demo.log; then \
	    echo "demo: failed as it should"; \
	else echo "demo: the four-state check did not report the unknown wr_valid (exit $$status)"; exit 1; fi

# Show the netlist runs of the four-state check failing at the grade's clocks on copies of the grade's routed and
# synthesized netlists in which the register behind wr_valid loads an undriven net, so that it holds an unknown value
# through every reset.
G12_RESET_NETLIST_DEMO_DIR := $(G12_CHECK_DIR)/reset_netlist_demo
g12-reset-xcheck-netlist-demo: g12-source
	@$(MAKE) --no-print-directory $(G12_CHECK_DIR)/netlist/creek_mse.f $(G12_CHECK_DIR)/netlist/creek_mse_synth.f $(G12_REPORT_VARIABLES)
	@rm -rf $(G12_RESET_NETLIST_DEMO_DIR) && mkdir -p $(G12_RESET_NETLIST_DEMO_DIR)
	@for netlist in creek_mse creek_mse_synth; do \
	    $(PYTHON_EXE) -B scripts/reset_cut.py $(G12_CHECK_DIR)/netlist/$$netlist.v wr_valid $(G12_RESET_NETLIST_DEMO_DIR)/$$netlist.v || exit 1; \
	    sed "1s#^$(G12_CHECK_DIR)/netlist/$$netlist.v\$$#$(G12_RESET_NETLIST_DEMO_DIR)/$$netlist.v#" $(G12_CHECK_DIR)/netlist/$$netlist.f \
	        > $(G12_RESET_NETLIST_DEMO_DIR)/$$netlist.f; \
	    [[ $$(head -1 $(G12_RESET_NETLIST_DEMO_DIR)/$$netlist.f) == $(G12_RESET_NETLIST_DEMO_DIR)/$$netlist.v ]] \
	        || { echo "demo: $(G12_CHECK_DIR)/netlist/$$netlist.f does not begin with its netlist"; exit 1; }; \
	done
	@clocks=$$($(G12_RESET_CLOCKS)) || exit 2; \
	echo "demo: both netlists with wr_valid's register on an undriven net, with $$clocks"; \
	$(CHECK_PIN) env $(CHECK_ENV) CHECK_DIR=$(G12_RESET_NETLIST_DEMO_DIR) SOURCE_DIR=$(ECO_SRC) RESET_SEEDS=1 RESET_PLUSARGS="$$clocks" \
	    scripts/reset_xcheck.sh - $(G12_RESET_NETLIST_DEMO_DIR)/creek_mse.f $(G12_RESET_NETLIST_DEMO_DIR)/creek_mse_synth.f 2>&1 \
	    | tee $(G12_RESET_NETLIST_DEMO_DIR)/demo.log; status=$${PIPESTATUS[0]}; \
	if [[ $$status -eq 1 ]] && grep -q "^reset: routed_all: case all, wr_valid unknown in" $(G12_RESET_NETLIST_DEMO_DIR)/demo.log \
	    && grep -q "^reset: synth_all: case all, wr_valid unknown in" $(G12_RESET_NETLIST_DEMO_DIR)/demo.log; then \
	    echo "demo: failed as it should"; \
	else echo "demo: the netlist runs did not both report the unknown wr_valid (exit $$status)"; exit 1; fi

# Lane pin to filter decision latency of the grade's routed layout at SS, from the routed pointer crossings
# Give LATENCY_LIMIT another limit in cycles and LATENCY_SDC other constraints; make g12-latency-demo shows both failing.
LATENCY_LIMIT   ?= 9
LATENCY_SDC     ?= $(G12_SDC)
LATENCY_STAGE   ?= 15_eco
LATENCY_OUT     ?= $(G12_CHECK_DIR)
LATENCY_THREADS ?= 4
LATENCY_TIMER   ?= openroad -no_splash -exit -threads $(LATENCY_THREADS)
g12-latency:
	@mkdir -p $(LATENCY_OUT)
	@echo "latency: $(G12_FLOW_DIR)/$(LATENCY_STAGE) against $(LATENCY_LIMIT) cycles, log $(LATENCY_OUT)/latency.log"
	@FLOW_GRADE=$(G12_GRADE) FLOW_DIR=$(G12_FLOW_DIR) LATENCY_STAGE=$(LATENCY_STAGE) LATENCY_LIMIT=$(LATENCY_LIMIT) LATENCY_SDC=$(LATENCY_SDC) \
	    LATENCY_OUT=$(LATENCY_OUT) THREADS=$(LATENCY_THREADS) $(LATENCY_TIMER) scripts/grade_latency.tcl 2>&1 \
	    | tee $(LATENCY_OUT)/latency.log | grep --line-buffered "^latency:"; \
	status=$${PIPESTATUS[0]}; \
	if [[ $$status -ne 0 ]] || ! grep -q "^latency: every lane within" $(LATENCY_OUT)/latency.log; then \
	    grep -E "^(Error|\[ERROR)" $(LATENCY_OUT)/latency.log | tail -5; echo "latency: failed"; exit 1; fi

# Show the latency check failing on two bad inputs, each in a folder of its own
# A limit of 8.0 cycles leaves nothing for the crossing, and a false path from lane 1's pointer leaves it untimed.
LATENCY_DEMO_OUT := $(G12_CHECK_DIR)/latency_demo
g12-latency-demo:
	@mkdir -p $(LATENCY_DEMO_OUT)/limit $(LATENCY_DEMO_OUT)/untimed
	@printf '# Grade constraints with lane 1 pointer left untimed\n\nsource %s\nset_false_path -from [get_cells {u_lane1.write_gray_q*}]\n' \
	    $(abspath $(G12_SDC)) > $(LATENCY_DEMO_OUT)/untimed/creek_mse_g12_func.sdc
	@failed=0; \
	demo() { echo "demo: $$2"; local folder=$(LATENCY_DEMO_OUT)/$$1 miss=$$3; shift 3; \
	         if $(MAKE) --no-print-directory g12-latency LATENCY_OUT=$$folder "$$@"; then \
	             echo "demo: the latency check passed"; failed=$$((failed + 1)); \
	         elif grep -q -- "$$miss" $$folder/latency.log; then echo "demo: failed as it should"; \
	         else echo "demo: did not report the miss"; failed=$$((failed + 1)); fi; }; \
	demo limit "LATENCY_LIMIT=8.0" "^latency: lane [01] worst .* MISS$$" LATENCY_LIMIT=8.0; \
	demo untimed "lane 1 pointer untimed" "^latency: lane 1 bit [0-4] MISSING" \
	    LATENCY_SDC=$(LATENCY_DEMO_OUT)/untimed/creek_mse_g12_func.sdc; \
	echo "demo: $$failed of 2 bad inputs passed the latency check"; \
	test $$failed -eq 0

# Draw the grade's routed and placed layout by unit, with a small copy of the routed one
g12-picture:
	@mkdir -p $(G12_FLOW_DIR)/logs
	@rm -f $(G12_FLOW_DIR)/logs/layout_picture.log
	@for entry in 15_eco:routed:1200:1 8_detail_place:placed:1200:0 15_eco:layout:400:0; do \
	    IFS=: read -r stage name size wires <<< "$$entry"; \
	    echo "layout: picture $$size of the $(G12_TITLE)'s $$stage"; \
	    PICTURE_WIRES=$$wires PICTURE_TITLE="$(G12_TITLE) $$stage, $(PICTURE_RUN)" $(PYTHON_EXE) scripts/layout_picture.py \
	        $(G12_FLOW_DIR)/$$stage.def runs/creek_mse_$(G12_GRADE)_$$name.png $$size >> $(G12_FLOW_DIR)/logs/layout_picture.log 2>&1 \
	        || { tail -20 $(G12_FLOW_DIR)/logs/layout_picture.log; exit 1; }; \
	done
	@grep "^picture: wrote" $(G12_FLOW_DIR)/logs/layout_picture.log

# Hand-off views of the grade's routed layout, with its own constraints and a typical corner beside SS and FF
# The layout is taken as it stands and never built again here, and its reports must be newer than it.
G12_HANDOFF_NOTE := The macros fakeram_256x64, fakeregfile_64x64 and fakeregfile_128x64 have one typical Liberty view each, \
                    read at every corner as the flow reads them.
.PHONY: g12-handoff
g12-handoff:
	@$(MAKE) --no-print-directory -o $(G12_FLOW_DIR)/$(FINAL_STAGE).odb -o $(G12_FLOW_DIR)/$(FINAL_STAGE).gds handoff-views \
	    $(G12_VARIABLES) CHECK_DIR=$(G12_CHECK_DIR) HANDOFF_DIR=$(G12_DIR)/handoff HANDOFF_NAME=creek_mse_$(G12_GRADE) \
	    HANDOFF_TITLE="Creek-MSE $(G12_TITLE)" HANDOFF_CORNERS="slow typical fast" \
	    HANDOFF_RULE=$(G12_PREFIX)-handoff HANDOFF_REPORTS_RULE=$(G12_PREFIX)-reports HANDOFF_NOTE="$(G12_HANDOFF_NOTE)"

# Compact derivative of the 1.2 GHz grade
# The grade's frozen sources and constraints in a smaller outline: every g12- rule runs with the derivative's folder,
# flow settings (read after the grade's), sign-off configuration and names.
# Its sources are the grade's, whose coverage and mutants CI already runs, so its quick sign-off run stops at the bench.
COMPACT_VARIABLES := G12_DIR=build/g12_compact G12_GRADE=g12_compact G12_PREFIX=compact G12_TITLE="compact grade" \
                     G12_SETTINGS="flow/settings_g12.tcl flow/settings_g12_compact.tcl" \
                     G12_QUICK_CHECKS=lock,design,bench FLOORPLAN_DEMO_UTILIZATION=0.53
COMPACT_TARGETS   := $(addprefix compact-,source synth place gds equiv early check-floorplan check-floorplan-demo \
                     signoff-quick clean reports reset-xcheck reset-xcheck-demo reset-xcheck-netlist-demo reset-random latency \
                     latency-demo picture handoff added-cells spef-corners spef-corners-demo drain-crossing clock-path)
.PHONY: $(COMPACT_TARGETS)
$(COMPACT_TARGETS):
	@$(MAKE) --no-print-directory $(@:compact-%=g12-%) $(COMPACT_VARIABLES)

# Spare cells: the compact derivative with spare islands (release 2.2)
# The derivative's rules with its own folder, configuration and names, the spare settings read after the
# derivative's, and the spare stage between the scan stitch and detailed placement.
SPARES_VARIABLES := G12_DIR=build/g12_spares G12_GRADE=g12_spares G12_PREFIX=spares G12_TITLE="release 2.2.1" \
                    G12_SETTINGS="flow/settings_g12.tcl flow/settings_g12_compact.tcl flow/settings_g12_spares.tcl" \
                    G12_QUICK_CHECKS=lock,design,bench FLOORPLAN_DEMO_UTILIZATION=0.53 DETAIL_PLACE_START=spares
SPARES_TARGETS   := $(addprefix spares-,source synth place gds equiv early check-floorplan check-floorplan-demo \
                    check-floorplan-spares-demo \
                    signoff-quick clean reports reset-xcheck reset-xcheck-demo reset-xcheck-netlist-demo reset-random latency \
                    latency-demo picture handoff added-cells spef-corners spef-corners-demo drain-crossing clock-path)
.PHONY: $(SPARES_TARGETS)
$(SPARES_TARGETS):
	@$(MAKE) --no-print-directory $(@:spares-%=g12-%) $(SPARES_VARIABLES)

# Metal-only ECO on the spare cells' layout
# A change file maps the change onto spare cells. The stage binds its gates to the islands, checks each used spare
# flip-flop's clock against the patched netlist and routes the changed nets alone on the released 2.2 database,
# which it only reads. Give METAL_ECO_DIR a folder of the change's own and METAL_ECO_CHANGE the change file.
METAL_ECO_START   := build/g12_spares/flow
METAL_ECO_DIR     ?= build/g12_metal_eco
METAL_ECO_CHANGE  ?=
METAL_ECO_NETLIST ?= build/g12_spares/synth/creek_mse.v
METAL_ECO_FLOW     = $(METAL_ECO_DIR)/flow
METAL_ECO_SOURCES := flow/settings.tcl flow/stage.tcl flow/corners.tcl flow/settings_g12.tcl flow/settings_g12_compact.tcl \
                     flow/settings_g12_spares.tcl flow/metal_eco_settings.tcl constraints/creek_mse_g12.sdc \
                     constraints/creek_mse_g12_func.sdc
METAL_ECO_RUN      = FLOW_GRADE=g12_spares METAL_ECO_DIR=$(METAL_ECO_FLOW) METAL_ECO_CHANGE=$(METAL_ECO_CHANGE) \
                     METAL_ECO_NETLIST=$(METAL_ECO_NETLIST) $(PLACE_ROUTE)
.PHONY: metal-eco spares-metal-eco-trial spares-metal-eco-trial-frozen spares-metal-eco-trial-layers spares-metal-eco-demo

# The stage reads the start from the spare cells' flow folder, and writes only below METAL_ECO_DIR
$(METAL_ECO_FLOW)/16_metal_patch.odb $(METAL_ECO_FLOW)/16_metal_eco.odb: FLOW_DIR = $(METAL_ECO_START)

metal-eco: $(METAL_ECO_FLOW)/16_metal_eco.gds

# Bind the change to spare cells and strip the changed nets
$(METAL_ECO_FLOW)/16_metal_patch.odb: flow/metal_eco.tcl $(METAL_ECO_SOURCES) $(METAL_ECO_CHANGE) $(METAL_ECO_NETLIST) \
                                      $(METAL_ECO_START)/15_eco.odb $(METAL_ECO_START)/15_eco.def
	@test -n "$(METAL_ECO_CHANGE)" || { echo "layout: give METAL_ECO_CHANGE a change file"; exit 1; }
	@mkdir -p $(METAL_ECO_FLOW)/logs
	@echo "layout: metal_eco_patch with $(METAL_ECO_CHANGE)"
	@start=$$(date +%s); \
	$(METAL_ECO_RUN) flow/metal_eco.tcl > $(METAL_ECO_FLOW)/logs/metal_eco.log 2>&1 \
	    || { grep -E "^(flow: |Error)" $(METAL_ECO_FLOW)/logs/metal_eco.log | tail -20; exit 1; }; \
	grep -E "^flow: (gate|register|SP1|[0-9]+ (islands|changed))|moved to" $(METAL_ECO_FLOW)/logs/metal_eco.log; \
	echo "layout: metal_eco_patch took $$(( $$(date +%s) - start )) s"

# Route the changed nets, hold the rest to the start, extract and time
$(METAL_ECO_FLOW)/16_metal_eco.odb: $(METAL_ECO_FLOW)/16_metal_patch.odb flow/metal_eco_route.tcl
	@mkdir -p $(METAL_ECO_FLOW)/logs
	@echo "layout: metal_eco_route"
	@start=$$(date +%s); \
	$(METAL_ECO_RUN) flow/metal_eco_route.tcl > $(METAL_ECO_FLOW)/logs/metal_eco_route.log 2>&1 \
	    || { grep -E "^(flow: |Error)" $(METAL_ECO_FLOW)/logs/metal_eco_route.log | tail -20; exit 1; }; \
	grep -E "^(flow: (loaded|[0-9]+ (routing|antenna|cells|nets outside))|timing: metal_eco)" $(METAL_ECO_FLOW)/logs/metal_eco_route.log; \
	echo "layout: metal_eco_route took $$(( $$(date +%s) - start )) s"

# Stream the ECO layout
$(METAL_ECO_FLOW)/16_metal_eco.gds: $(METAL_ECO_FLOW)/16_metal_eco.odb scripts/gds_merge.py
	@echo "layout: stream 16_metal_eco"
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/gds_merge.py $(METAL_ECO_FLOW)/16_metal_eco.def $@ > $(METAL_ECO_FLOW)/logs/gds_merge.log 2>&1 \
	    || { tail -20 $(METAL_ECO_FLOW)/logs/gds_merge.log; exit 1; }; \
	grep "^gds: wrote" $(METAL_ECO_FLOW)/logs/gds_merge.log; \
	echo "layout: stream 16_metal_eco took $$(( $$(date +%s) - start )) s"

# Trial of the stage: two spare inverters in series ahead of one load, which keeps the function
METAL_TRIAL_DIR    := build/g12_metal_trial
METAL_TRIAL_CONFIG := $(METAL_TRIAL_DIR)/creek_mse_g12_metal_trial.toml
spares-metal-eco-trial:
	@$(MAKE) --no-print-directory metal-eco METAL_ECO_DIR=$(METAL_TRIAL_DIR) METAL_ECO_CHANGE=tests/cases/metal_eco_trial.tcl

# Compare the trial with 2.2 in the sign-off command's frozen check, from a copy of the 2.2 configuration
# The copy takes the trial's layout and keeps 2.2's netlist, since the trial keeps the function.
spares-metal-eco-trial-frozen: spares-metal-eco-trial
	@{ echo "# Written by make spares-metal-eco-trial-frozen from signoff/creek_mse_g12_spares.toml"; \
	   sed -E -e '/^#/d' -e 's/^name = .*/name = "creek_mse_g12_metal_trial"/' \
	       -e 's#^flow = .*#flow = "$(METAL_TRIAL_DIR)/flow"#' -e 's/^layout = .*/layout = "16_metal_eco"/' \
	       signoff/creek_mse_g12_spares.toml; \
	   echo; \
	   echo '[frozen]'; \
	   echo 'start = "$(METAL_ECO_START)/15_eco.def"'; \
	   echo 'keep = ["base_layers", "ports", "pins", "pin_order", "outline"]'; \
	   echo 'reason = "the trial is a metal-only change on the released 2.2 layout: it rewires two spare inverters and keeps every cell, fill and port of 2.2 in place"'; \
	 } > $(METAL_TRIAL_CONFIG)
	@grep -q '^flow = "$(METAL_TRIAL_DIR)/flow"$$' $(METAL_TRIAL_CONFIG) && grep -q '^layout = "16_metal_eco"$$' $(METAL_TRIAL_CONFIG) \
	    || { echo "frozen: signoff/creek_mse_g12_spares.toml has no flow or layout line to point at the trial"; exit 1; }
	@echo "frozen: $(METAL_TRIAL_CONFIG) against $(METAL_ECO_START)/15_eco.def"
	@start=$$(date +%s); \
	$(SIGNOFF) run $(METAL_TRIAL_CONFIG) -j $(THREADS) --only frozen --out $(METAL_TRIAL_DIR)/signoff_frozen; status=$$?; \
	echo "frozen: took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Compare the trial's GDS with 2.2's layer by layer, where only the router's layers may differ
spares-metal-eco-trial-layers: spares-metal-eco-trial
	@$(MAKE) --no-print-directory gds-layers-compare GDS_LAYERS_A=$(METAL_ECO_START)/15_eco.gds \
	    GDS_LAYERS_B=$(METAL_TRIAL_DIR)/flow/16_metal_eco.gds GDS_LAYERS_ALLOW="$(ROUTER_LAYERS)"

# Show the stage failing on two bad inputs, each in a folder of its own
# A change that forces one spare flip-flop onto a leaf of another clock gate than its register's and one onto a lane
# capture net (design review, finding SP1), and the trial's routing with one changed net left off the list, so that
# its new wires must show against 2.2.
METAL_DEMO_DIR := $(METAL_TRIAL_DIR)/demo
spares-metal-eco-demo: spares-metal-eco-trial
	@rm -rf $(METAL_DEMO_DIR) && mkdir -p $(METAL_DEMO_DIR)/wrong_gate/flow $(METAL_DEMO_DIR)/held/flow
	@for file in 16_metal_patch.odb spare_cells.txt renamed_cells.txt; do \
	    ln -s "$$(realpath $(METAL_TRIAL_DIR)/flow/$$file)" $(METAL_DEMO_DIR)/held/flow/; done
	@sed 1d $(METAL_TRIAL_DIR)/flow/changed_nets.txt > $(METAL_DEMO_DIR)/held/flow/changed_nets.txt
	@failed=0; \
	demo() { echo "demo: $$1"; local folder=$(METAL_DEMO_DIR)/$$2; shift 2; \
	         if $(MAKE) --no-print-directory "$$@" > $$folder/demo.log 2>&1; then \
	             echo "demo: the stage passed"; failed=$$((failed + 1)); return; fi; \
	         grep -E "^flow: (SP1|.* differs from|.* is not in)|not clocked as their registers|outside the change differ" $$folder/demo.log; }; \
	demo "tests/cases/metal_eco_wrong_gate.tcl" wrong_gate $(METAL_DEMO_DIR)/wrong_gate/flow/16_metal_patch.odb \
	    METAL_ECO_DIR=$(METAL_DEMO_DIR)/wrong_gate METAL_ECO_CHANGE=tests/cases/metal_eco_wrong_gate.tcl; \
	if grep -q "^flow: SP1 register u_coal.u_allocator.free_map\[39\].* clocked through u_cg_batch.u_cell in the layout" $(METAL_DEMO_DIR)/wrong_gate/demo.log \
	    && grep -q "^flow: SP1 register u_lane0.write_gray_q\[0\].* on the lane capture net lane0_capture_clock_0_net" $(METAL_DEMO_DIR)/wrong_gate/demo.log \
	    && grep -q "SP1 2 spare flip-flops are not clocked as their registers" $(METAL_DEMO_DIR)/wrong_gate/demo.log \
	    && test ! -e $(METAL_DEMO_DIR)/wrong_gate/flow/16_metal_patch.odb; then echo "demo: failed as it should"; \
	else echo "demo: did not fail with both SP1 messages, see $(METAL_DEMO_DIR)/wrong_gate/demo.log"; failed=$$((failed + 1)); fi; \
	net=$$(head -1 $(METAL_TRIAL_DIR)/flow/changed_nets.txt); \
	demo "$$net routed but held to 2.2" held $(METAL_DEMO_DIR)/held/flow/16_metal_eco.odb METAL_ECO_DIR=$(METAL_DEMO_DIR)/held \
	    -o $(METAL_DEMO_DIR)/held/flow/16_metal_patch.odb; \
	if grep -F -q "flow: nets $$net " $(METAL_DEMO_DIR)/held/demo.log \
	    && grep -q "cells or nets outside the change differ from 15_eco" $(METAL_DEMO_DIR)/held/demo.log \
	    && test ! -e $(METAL_DEMO_DIR)/held/flow/16_metal_eco.odb; then \
	    echo "demo: failed as it should"; \
	else echo "demo: did not report the held net, see $(METAL_DEMO_DIR)/held/demo.log"; failed=$$((failed + 1)); fi; \
	echo "demo: $$failed of 2 bad inputs passed the stage"; \
	test $$failed -eq 0
