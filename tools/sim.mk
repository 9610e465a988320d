# ------------------------------------------------------------------------------
# sim.mk  Testbench runs in Verilator and in Poppy
# ------------------------------------------------------------------------------

SIM_DIR     := build/bench
SIM_TOP     := leros_ime_tb
SIM_SEED    ?= 1
SIM_JOBS    ?= 4

SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_BENCH   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_TESTS   := $(shell python3 -c "import json; print(' '.join(p.split('=')[1].split()[0] for p in json.load(open('design.json'))['bench']['plusargs']))")
SIM_CELLS   := $(wildcard tb/cells/*.sv)

# Every plusarg of a run as design.json gives it, period and layout revision included
# $(call sim_args,TEST)
sim_args = $(shell python3 -c "import json; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0] == '+test=$(1)'))")
SIM_SOURCES := $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)

# A run passes when it exits 0, its last line is BENCH PASS and it printed no
# failure, error or failed assertion. Lines starting "- " are the simulator's
# own report and are skipped.
# $(call bench_verdict,LOG,STATUS)
define bench_verdict
	if [ $(2) -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -qi 'BENCH FAIL\|error:\|assertion failed' $(1); then \
	    echo "$(notdir $(basename $(1))) pass $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	else \
	    echo "$(notdir $(basename $(1))) FAIL, see $(1)"; exit 1; \
	fi
endef

.PHONY: bench bench-build bench-poppy

# ------------------------------------------------------------------------------
# Verilator: one build, one run per test
# ------------------------------------------------------------------------------
VERILATOR_FLAGS := --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP)

$(SIM_DIR)/verilator/simv: $(SIM_SOURCES) design.json
	mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator -o simv $(SIM_SOURCES) \
	    > $(SIM_DIR)/verilator/build.log 2>&1

bench-build: $(SIM_DIR)/verilator/simv

# $(call bench_verilate,FOLDER,SOURCES): the same build of other sources, or
# with bound trace modules, in a folder of its own
bench_verilate = mkdir -p $(1) && verilator $(VERILATOR_FLAGS) -Mdir $(1) -o simv $(2) > $(1)/build.log 2>&1

bench-%: $(SIM_DIR)/verilator/simv
	@start=$$(date +%s%N); \
	$(SIM_DIR)/verilator/simv $(call sim_args,$*) > $(SIM_DIR)/verilator/$*.log 2>&1; \
	status=$$?; \
	echo "- wall $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(SIM_DIR)/verilator/$*.log; \
	$(call bench_verdict,$(SIM_DIR)/verilator/$*.log,$$status)

bench: $(addprefix bench-,$(SIM_TESTS))

# ------------------------------------------------------------------------------
# Poppy: four-state, compiled and run per test
# ------------------------------------------------------------------------------
$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES) design.json
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' --timescale 1ns/1ps $(SIM_SOURCES) > $@

bench-poppy-%: $(SIM_DIR)/poppy/files.f
	@poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_JOBS) \
	    $(call sim_args,$*) > $(SIM_DIR)/poppy/$*.log 2>&1; \
	status=$$?; \
	$(call bench_verdict,$(SIM_DIR)/poppy/$*.log,$$status)

bench-poppy: $(addprefix bench-poppy-,$(SIM_TESTS))

# ------------------------------------------------------------------------------
# Unit benches: Poppy, one run per bench and per smoke case
# ------------------------------------------------------------------------------
# UNIT_ROOT is the tree, or a patched copy of its sources whose manifest
# names its own files.
UNIT_ROOT       ?= .
UNIT_DIR        ?= build/unit
UNIT_TIME_LIMIT ?= 300
UNIT_RTL        := $(shell python3 -c "import json; print(' '.join(json.load(open('$(UNIT_ROOT)/design.json'))['files']))")
UNIT_MODELS     := tb/models/sram_fault_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
UNIT_CASES      := $(patsubst $(UNIT_ROOT)/tests/cases/%/cfg.hex,%,$(wildcard $(UNIT_ROOT)/tests/cases/*/cfg.hex))
UNIT_RUNS       := correction correction_gate infra_axil_regs infra_clock_reset infra_tap_mbist sad_lane stream_ingest \
                   collar_gate tracker_gate search_ctrl_gate nv_row_gate engine_gate \
                   $(addprefix engine_smoke-,$(UNIT_CASES))

UNIT_ARGS_correction      := +cases=$(UNIT_ROOT)/tests/cases/unit_correction
UNIT_ARGS_correction_gate := +cases=$(UNIT_ROOT)/tests/cases/unit_correction
UNIT_ARGS_engine_gate     := +case=$(UNIT_ROOT)/tests/cases/small
# The register file bench reads the layout revision that the bench runs carry
UNIT_ARGS_infra_axil_regs := $(filter +layout_revision=%,$(call sim_args,workload))

.PHONY: unit

$(UNIT_DIR)/files.f: $(UNIT_RTL) $(SIM_CELLS) $(UNIT_MODELS) $(UNIT_ROOT)/design.json
	mkdir -p $(UNIT_DIR)
	printf '%s\n' --timescale 1ns/1ps $(UNIT_RTL) $(SIM_CELLS) $(UNIT_MODELS) $(UNIT_REFERENCE) > $@

# $(call unit_run,BENCH,LOG,PLUSARGS)
define unit_run
	timeout $(UNIT_TIME_LIMIT) poppy sim -f $(UNIT_DIR)/files.f $(UNIT_ROOT)/tb/unit/$(1)_tb.sv --top $(1)_tb \
	    --seed $(SIM_SEED) --threads $(SIM_JOBS) $(3) > $(2) 2>&1; \
	status=$$?; \
	$(call bench_verdict,$(2),$$status)
endef

unit-engine_smoke-%: $(UNIT_DIR)/files.f $(UNIT_ROOT)/tb/unit/engine_smoke_tb.sv
	@$(call unit_run,engine_smoke,$(UNIT_DIR)/engine_smoke-$*.log,+case=$(UNIT_ROOT)/tests/cases/$*)

unit-%: $(UNIT_DIR)/files.f $(UNIT_ROOT)/tb/unit/%_tb.sv
	@$(call unit_run,$*,$(UNIT_DIR)/$*.log,$(UNIT_ARGS_$*))

# Every run goes ahead after a failure, so that each prints its line. With
# SEEDS, every seed runs each bench in a folder of its own.
unit: $(UNIT_DIR)/files.f
	@failed=0; \
	for seed in $(or $(SEEDS),$(SIM_SEED)); do \
	    echo "seed $$seed"; \
	    $(MAKE) --no-print-directory -k $(addprefix unit-,$(UNIT_RUNS)) SIM_SEED=$$seed \
	        $(if $(SEEDS),UNIT_DIR=$(UNIT_DIR)/seed_$$seed) || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Poppy: the engine in two states from a random start
# ------------------------------------------------------------------------------
# Every register of the engine starts at a value drawn from the start
# seed, while the bench stays in four states. A run keeps about two threads
# busy even with one thread to simulate and one to build, so half of
# SIM_JOBS runs go side by side.
RANDOM_START_TIME_LIMIT ?= 300
RANDOM_START_PARALLEL   := $(shell echo $$(( $(SIM_JOBS) > 3 ? $(SIM_JOBS) / 2 : 1 )))

# $(call random_start_sim,FILE_LIST,START_SEED,PLUSARGS,LOG)
random_start_sim = timeout $(RANDOM_START_TIME_LIMIT) poppy sim -f $(1) --top $(SIM_TOP) --seed $(SIM_SEED) \
	--threads 1 --build-threads 1 --two-state=random:$(2) --two-state-module $(DESIGN) $(3) > $(4) 2>&1

# $(call sim_reports,LOG): each error report of a run as "fired TIME SCOPE MESSAGE",
# TIME in the 1 ps precision of the file list
sim_reports = awk '/^(ERROR|FATAL): / { sub(/^[A-Z]+: [^ ]*:[0-9]+: /, ""); message = $$0; next } \
	message != "" && $$1 == "Time:" { print "fired", $$2, $$4, message; message = "" }' $(1)
