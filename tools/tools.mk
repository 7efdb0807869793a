# Tool commands for the Creek-MSE flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Slow-corner cell libraries, LVT then RVT, macros' views last
VT_NAMES    ?= LVT RVT
CELL_LIBS   := $(foreach vt,$(VT_NAMES),\
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FLOW_LIBS   := $(CELL_LIBS) $(foreach lib,SEQ_SLVT_SS_nldm_220123.lib INVBUF_SLVT_SS_nldm_220122.lib.gz \
                 SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz,\
                 $(LIB_DIR)/asap7sc7p5t_$(lib))
MACRO_LIBS  := $(foreach m,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(LIB_DIR)/$(m).lib)

# Cells kept out of synthesis
# DFFHQx4 and DFFLQx4 have no scan twin; scan flops and clock gates come from the scan swap and the source.
DONT_USE    ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*

# Commands the flow needs on the machine
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# Synthesis
SYNTHESIZE   = TOP=$(TOP) RTL_LIST=$(RTL_LIST) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) DEFINES="$(DEFINES)" \
               THREADS=$(THREADS) CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
               gatesyn tools/synth.tcl

# Place and route, one stage script at a time
PLACE_ROUTE  = FLOW_DIR=$(FLOW_DIR) laypnr -threads $(THREADS) -no_splash -exit

# Four-state simulation
SIMULATE     = poppy sim

# Two-state builds of the testbench, with Verilator's options
VERILATE     = poppy verilate

# Simulation options of the project's checks: two threads and a fixed seed a run
SIMULATE_OPTIONS      = --threads 2 --seed 1
# A netlist with the kit's cell models runs without their timing checks
SIMULATE_NETLIST      = -nospecify
# Cells start in random known states instead of unknown ones; the seed follows
SIMULATE_RANDOM_START = -initreg random:
# Every register of the design's source starts in a random two-state value; the seed follows
SIMULATE_TWO_STATE_START = --two-state-module $(TOP) --two-state=random:

# Equivalence of a placed netlist with the source
# The checker refuses inputs behind a link or in its working folder, so it runs in the real folder with its inputs one below.
define EQUIVALENCE
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) $(foreach name,$(DEFINES),-D $(name)) --remove-port scan_out \
	    --threads $(THREADS) -o $(EQUIV_DIR)/in/reference.v -f $(RTL_LIST)
	tools/strip_scan_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	tools/equiv_job.tcl $(TOP) "$(FLOW_LIBS) $(MACRO_LIBS)" $(THREADS) $(EQUIV_REGISTERS) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml
endef

# Equivalence of a changed module with its source, both from reset, behind a wrapper that shows what the
# module's users read (the proofs of surviving mutants). The exit status is kept in the folder.
define MUTANT_EQUIVALENCE
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/src
	$(PYTHON_EXE) -B scripts/mutant_source.py $(MUTANT_CHANGE) $(MUTANT_DIR)/src/$(notdir $(MUTANT_FILE))
	gatesyn ref --top $(MUTANT_TOP) $(foreach name,$(MUTANT_DEFINES),-D $(name)) --threads $(THREADS) \
	    -o $(MUTANT_DIR)/in/reference.v $(MUTANT_WRAPPER) $(MUTANT_FILE) > $(MUTANT_DIR)/reference.log 2>&1
	gatesyn --top $(MUTANT_TOP) $(foreach name,$(MUTANT_DEFINES),-D $(name)) $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
	    $(foreach cell,$(DONT_USE),--dont-use '$(cell)') --same-polarity --threads $(THREADS) --stages $(MUTANT_DIR)/in/stages \
	    -o $(MUTANT_DIR)/in/changed.v $(MUTANT_WRAPPER) $(MUTANT_DIR)/src/$(notdir $(MUTANT_FILE)) \
	    > $(MUTANT_DIR)/synthesis.log 2>&1
	tools/mutant_job.tcl $(MUTANT_TOP) "$(CELL_LIBS)" $(THREADS) $(MUTANT_WALL) > $(MUTANT_DIR)/job.yaml
	cd "$$(realpath $(MUTANT_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    case $$status in 0) echo equivalent;; 1) echo different;; *) echo "no answer (exit $$status)";; esac > result; }
	@echo "equivalence: $(MUTANT_TOP) with $(MUTANT_CHANGE): $$(cat $(MUTANT_DIR)/result)"
endef
