# ------------------------------------------------------------------------------
# Makefile  Build, layout and check targets of leros_ime
# ------------------------------------------------------------------------------
SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN      := leros_ime
PYTHON      ?= python3
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
LANES       ?= $(shell awk '/define LEROS_IME_LANES/ { print $$3 }' rtl/leros_ime_pkg.sv)
TRIAL_LANES ?= 6 7 8 9 10

BUILD       := build
FLOW        := $(BUILD)/flow
SYNTH       := $(FLOW)/synth
LOGS        := $(FLOW)/logs
REPORTS     := $(FLOW)/reports
EQUIVALENCE := $(FLOW)/equivalence
TRIAL       := $(FLOW)/trial

setting        = $(shell $(PYTHON) flow/design.py flow/settings.tcl $(1))
CELL_LIB_SLOW  := $(call setting,cell_lib_slow)
MACRO_LIB_SLOW := $(call setting,macro_lib_slow)
RTL            := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_SCRIPTS := flow/open.tcl flow/settings.tcl flow/design.py
CONSTRAINTS  := $(wildcard constraints/*.tcl constraints/*.sdc)
NETLIST      := $(SYNTH)/$(DESIGN).v

export FLOW_DIR := $(FLOW)
export NETLIST
export SDC      := constraints/flow.sdc

include $(wildcard tools/*.mk)
include $(wildcard scripts/checks.mk)

.PHONY: all synth floorplan place cts route eco eco-source eco-synth release-eco final gds eco-gds signoff signoff-run \
        ci-flow equivalence early check-floorplan trial clean tools-present

all: place

$(FLOW) $(LOGS) $(REPORTS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(FLOW)/rtl.f: design.json | $(FLOW)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(NETLIST): $(RTL) $(FLOW)/rtl.f $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl | $(LOGS) $(REPORTS)
	$(call synthesize,$(FLOW)/rtl.f,$(SYNTH),constraints/flow.sdc,LEROS_IME_LANES=$(LANES)) 2>&1 | tee $(LOGS)/1_synth.log
	$(PYTHON) flow/cell_count.py --settings flow/settings.tcl --netlist $@ | tee $(REPORTS)/synth_cells.txt

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Floorplan, scan flops, pins and power grid
# ------------------------------------------------------------------------------
$(FLOW)/floorplan_place.tcl: $(NETLIST) flow/floorplan.py $(FLOW_SCRIPTS)
	$(PYTHON) flow/floorplan.py --settings flow/settings.tcl --netlist $(NETLIST) \
	    --tcl $@ --json $(FLOW)/floorplan.json --taps $(FLOW)/taps.tcl | tee $(REPORTS)/floorplan.txt

$(FLOW)/pins_place.tcl: $(FLOW)/floorplan_place.tcl flow/pins.py
	$(PYTHON) flow/pins.py --settings flow/settings.tcl --netlist $(NETLIST) \
	    --geometry $(FLOW)/floorplan.json --tcl $@

$(FLOW)/2_1_floorplan.odb: $(FLOW)/floorplan_place.tcl flow/floorplan.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call layout,flow/floorplan.tcl) 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(FLOW)/2_2_scan_swap.odb: $(FLOW)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call layout,flow/scan_swap.tcl) 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(FLOW)/2_3_pins.odb: $(FLOW)/2_2_scan_swap.odb $(FLOW)/pins_place.tcl flow/pins.tcl
	$(call layout,flow/pins.tcl) 2>&1 | tee $(LOGS)/2_3_pins.log

$(FLOW)/2_4_power.odb: $(FLOW)/2_3_pins.odb $(FLOW)/floorplan_place.tcl flow/power.tcl flow/power_landing.tcl
	$(call layout,flow/power.tcl) 2>&1 | tee $(LOGS)/2_4_power.log

floorplan: $(FLOW)/2_4_power.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(FLOW)/3_1_place.odb: $(FLOW)/2_4_power.odb flow/place.tcl flow/macro_registers.tcl
	$(call layout,flow/place.tcl) 2>&1 | tee $(LOGS)/3_1_place.log

$(FLOW)/3_2_scan_stitch.odb: $(FLOW)/3_1_place.odb flow/scan_stitch.tcl
	$(call layout,flow/scan_stitch.tcl) 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(FLOW)/3_3_place_detail.odb: $(FLOW)/3_2_scan_stitch.odb flow/place_detail.tcl flow/macro_registers.tcl flow/reset_buffers.tcl flow/clock_gates.tcl
	$(call layout,flow/place_detail.tcl) 2>&1 | tee $(LOGS)/3_3_place_detail.log

$(REPORTS)/place_func.rpt: $(FLOW)/3_3_place_detail.odb flow/report.tcl | $(REPORTS)
	STAGE=3_3_place_detail MODE=func SDC=constraints/func.sdc \
	    $(call layout,flow/report.tcl) 2>&1 | tee $(LOGS)/3_4_report.log

$(FLOW)/$(DESIGN)_placed.png: $(FLOW)/3_3_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/3_3_place_detail.def IMAGE=$@ WIDTH=1200 \
	    openroad -exit flow/picture.tcl 2>&1 | tee $(LOGS)/3_5_picture.log

place: $(REPORTS)/place_func.rpt $(FLOW)/$(DESIGN)_placed.png

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
BACK_END_SCRIPTS := flow/open_corners.tcl flow/settings.tcl $(wildcard tools/layout_hooks.tcl)

$(FLOW)/4_1_cts.odb: $(FLOW)/3_3_place_detail.odb flow/cts.tcl flow/port_registers.tcl flow/macro_clock.tcl flow/macro_registers.tcl flow/clock_gates.tcl $(BACK_END_SCRIPTS) $(CONSTRAINTS)
	$(call layout,flow/cts.tcl) 2>&1 | tee $(LOGS)/4_1_cts.log

cts: $(FLOW)/4_1_cts.odb

# ------------------------------------------------------------------------------
# Power estimate
# ------------------------------------------------------------------------------
# Power of a stage before detailed routing, with the pin activity of a
# sign-off run's workload, beside that run's own power when it is there. An
# activity of another synthesis is first moved onto this flow's netlist
# (POWER_NETLIST names the synthesized netlist that it was taken from).
POWER_STAGE    ?= 3_3_place_detail
POWER_SIGNOFF  ?= $(SIGNOFF_OUT)
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST  ?=
POWER_DIR      ?= $(BUILD)/power/$(notdir $(FLOW))
POWER_OUT      := $(POWER_DIR)/$(POWER_STAGE)
POWER_LIBS     = $(call setting,cell_lib_typ) $(call setting,macro_lib_typ)
POWER_NAMES    := $(if $(POWER_NETLIST),$(POWER_OUT)_activity.tcl,$(POWER_ACTIVITY))
POWER_SIGNED   := $(wildcard $(POWER_SIGNOFF)/power/instances.tsv)

.PHONY: power-estimate power-estimate-fail

power-estimate: $(FLOW)/$(POWER_STAGE).def $(POWER_ACTIVITY) flow/power_estimate.tcl flow/settings.tcl $(CONSTRAINTS)
	mkdir -p $(POWER_DIR)
	$(if $(POWER_NETLIST),$(PYTHON) scripts/activity_rename.py --activity $(POWER_ACTIVITY) \
	    --old-netlist $(POWER_NETLIST) --new-netlist $(NETLIST) $(foreach lib,$(POWER_LIBS),--liberty $(lib)) \
	    --output $(POWER_NAMES) | tee $(POWER_OUT)_rename.txt)
	STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_NAMES) POWER_JSON=$(POWER_OUT).json \
	    POWER_MISSING=$(POWER_OUT)_missing.txt POWER_GROUPS=$(POWER_OUT)_groups.txt \
	    $(call power_timing,flow/power_estimate.tcl) 2>&1 | tee $(POWER_OUT).log
	$(PYTHON) scripts/power_by_unit.py --instances $(POWER_OUT).json --groups $(POWER_OUT)_groups.txt \
	    $(if $(POWER_SIGNED),--reference $(POWER_SIGNED) --reference-groups $(POWER_SIGNOFF)/power/clocks.log) \
	    | tee $(POWER_OUT).txt

# The estimate must stop when the activity's escaped names are taken raw,
# as the first version of the script took them
POWER_FAULT := tests/cases/power_names/raw_names.patch

power-estimate-fail: $(FLOW)/$(POWER_STAGE).def $(POWER_ACTIVITY) $(POWER_FAULT)
	mkdir -p $(POWER_DIR)
	patch -s -o - flow/power_estimate.tcl < $(POWER_FAULT) > $(POWER_DIR)/raw_names.tcl
	STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_JSON=$(POWER_DIR)/raw_names.json \
	    POWER_MISSING=$(POWER_DIR)/raw_names_missing.txt POWER_GROUPS=$(POWER_DIR)/raw_names_groups.txt \
	    $(call power_timing,$(POWER_DIR)/raw_names.tcl) > $(POWER_DIR)/raw_names.log 2>&1 || true
	grep -q 'power_estimate: the activity names too few pins' $(POWER_DIR)/raw_names.log || \
	    { tail -n 20 $(POWER_DIR)/raw_names.log; echo "power estimate did not stop on raw activity names"; exit 1; }
	@echo "power estimate stops on raw activity names as it must: $$(grep -o '[0-9]* of [0-9]* pins of registers' $(POWER_DIR)/raw_names.log)"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
$(FLOW)/5_1_route_global.odb: $(FLOW)/4_1_cts.odb flow/route_global.tcl $(BACK_END_SCRIPTS)
	$(call layout,flow/route_global.tcl) 2>&1 | tee $(LOGS)/5_1_route_global.log

$(FLOW)/5_2_route_detail.odb: $(FLOW)/5_1_route_global.odb flow/route_detail.tcl flow/clock_rule.tcl $(BACK_END_SCRIPTS)
	$(call layout,flow/route_detail.tcl) 2>&1 | tee $(LOGS)/5_2_route_detail.log

route: $(FLOW)/5_2_route_detail.odb

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# Trunk nets whose drawn wire misses their rule are routed again, in rounds,
# until the clock rule check lists none. The keep-outs of earlier rounds stay,
# so that a trunk does not go back to a place that it left. A few trunks can
# trade places from round to round, so after the last round the database
# with the fewest width and spacing faults goes on, and the clock rule check
# of the final layout judges what is left.
#
# A round that draws a clock net longer or with more vias than the stage's
# first route did (a climb through a crowded channel in steps) is made again
# without that net, which then keeps its first wire for the rest of the
# stage. A round that still does so after TRUNK_ATTEMPTS tries is dropped.
TRUNK_ROUNDS   := 6
TRUNK_ATTEMPTS := 3

# $(call trunk_eco,FROM,TO,FOLDER): rounds from stage FROM of the flow folder FOLDER, the
# result saved as TO
define trunk_eco
	previous=$(1); best=$(1); best_faults=; held=$(3)/$(2)_held.txt; \
	rm -f $(3)/$(2)_*.txt $(3)/$(2)_*.eco $(3)/$(2)_*.over $(3)/$(2)_[0-9]*.odb $(3)/$(2)_[0-9]*.def; \
	touch $(3)/$(2)_keepouts.txt $$held; \
	for round in $$(seq 1 $$(( $(TRUNK_ROUNDS) + 1 ))); do \
	    list=$(3)/$(2)_$$round.txt; \
	    $(CHECK_PYTHON) scripts/clock_ndr.py --def $(3)/$$previous.def $(CHECK_LEF_ARGS) \
	        $(foreach root,$(CLOCK_ROOTS),--root $(root)) --reroute $$list > $(3)/logs/$(2)_check_$$round.log 2>&1; \
	    grep '^wrote\|PASS\|FAIL' $(3)/logs/$(2)_check_$$round.log | head -n 5; \
	    test -f $$list || { echo "trunk ECO: the clock rule check wrote no list, see $(3)/logs/$(2)_check_$$round.log"; exit 1; }; \
	    faults=$$(awk '/^double (width|table spacing)/ && $$(NF-1) == "FAIL" { count += $$NF } END { print count + 0 }' \
	        $(3)/logs/$(2)_check_$$round.log); \
	    if [ -z "$$best_faults" ] || [ $$faults -le $$best_faults ]; then best=$$previous; best_faults=$$faults; fi; \
	    test -s $$list || break; \
	    if [ $$round -gt $(TRUNK_ROUNDS) ]; then \
	        echo "trunk ECO: trunks still off their rule after $(TRUNK_ROUNDS) rounds, $$best kept with $$best_faults width and spacing faults"; \
	        break; \
	    fi; \
	    grep '^keepout' $$list >> $(3)/$(2)_keepouts.txt || true; \
	    for attempt in $$(seq 1 $(TRUNK_ATTEMPTS)); do \
	        { grep '^net' $$list | grep -v -x -F -f $$held; sort -u $(3)/$(2)_keepouts.txt; } > $$list.eco; \
	        grep -q '^net' $$list.eco || break; \
	        FLOW_DIR=$(3) ECO_FROM=$$previous ECO_TO=$(2)_$$round TRUNK_REROUTE=$$list.eco SDC=constraints/func.sdc \
	            $(call layout,flow/trunk_eco.tcl) > $(3)/logs/$(2)_$$round.log 2>&1 || exit 1; \
	        grep '^trunk_eco' $(3)/logs/$(2)_$$round.log; \
	        $(CHECK_PYTHON) scripts/trunk_detour.py --first $(3)/$(1).def --round $(3)/$(2)_$$round.def \
	            --list $$list.eco --out $(3)/$(2)_$$round.over > $(3)/logs/$(2)_detour_$$round.log 2>&1 || \
	            { cat $(3)/logs/$(2)_detour_$$round.log; exit 1; }; \
	        grep '^trunk_detour: over\|nets over' $(3)/logs/$(2)_detour_$$round.log; \
	        test -s $(3)/$(2)_$$round.over || break; \
	        sed 's/^/net /' $(3)/$(2)_$$round.over >> $$held; \
	    done; \
	    if ! grep -q '^net' $$list.eco; then \
	        echo "trunk ECO: round $$round has only held trunks to route, $$best kept with $$best_faults width and spacing faults"; \
	        break; \
	    fi; \
	    if [ -s $(3)/$(2)_$$round.over ]; then \
	        echo "trunk ECO: round $$round still draws clock nets longer after $(TRUNK_ATTEMPTS) tries and is dropped"; \
	        break; \
	    fi; \
	    previous=$(2)_$$round; \
	done; \
	if [ -s $$held ]; then echo "trunk ECO: clock nets kept on their first wire: $$(sed 's/^net //' $$held | tr '\n' ' ')"; fi; \
	cp $(3)/$$best.odb $(3)/$(2).odb; cp $(3)/$$best.def $(3)/$(2).def
endef

# The trunks are put on their rule first, and the timing rounds then repair
# the signal nets that gave way. A last pass mends what the timing rounds
# moved.
$(FLOW)/5_2_trunk.odb: $(FLOW)/5_2_route_detail.odb flow/trunk_eco.tcl scripts/clock_ndr.py scripts/trunk_detour.py $(BACK_END_SCRIPTS)
	$(call trunk_eco,5_2_route_detail,5_2_trunk,$(FLOW))

# One round for each mode in turn, each on the last one's database
ECO_MODES := shift func mbist

$(FLOW)/5_3_eco.odb: $(FLOW)/5_2_trunk.odb flow/eco.tcl flow/clock_rule.tcl $(BACK_END_SCRIPTS) $(CONSTRAINTS)
	previous=5_2_trunk; round=0; \
	for mode in $(ECO_MODES); do \
	    round=$$((round + 1)); \
	    ECO_FROM=$$previous ECO_TO=5_3_eco_$${round}_$$mode SDC=constraints/$$mode.sdc \
	        $(call layout,flow/eco.tcl) 2>&1 | tee $(LOGS)/5_3_eco_$${round}_$$mode.log || exit 1; \
	    previous=5_3_eco_$${round}_$$mode; \
	done; \
	cp $(FLOW)/$$previous.odb $@; cp $(FLOW)/$$previous.def $(FLOW)/5_3_eco.def

$(FLOW)/5_4_trunk.odb: $(FLOW)/5_3_eco.odb flow/trunk_eco.tcl scripts/clock_ndr.py scripts/trunk_detour.py $(BACK_END_SCRIPTS)
	$(call trunk_eco,5_3_eco,5_4_trunk,$(FLOW))

# The router puts single-cut vias on the trunks, so the kit's two-cut vias
# are swapped in where they keep the rule, centred on the layer change where
# the rule's spacing leaves room for them. The second pass keeps one cut
# wherever the router's check marks the first.
# $(call trunk_cuts,FROM,TO,FOLDER)
define trunk_cuts
	rm -f $(3)/$(2).json $(3)/reports/$(2)_*.drc.rpt
	for pass in 1 2; do \
	    markers=$$(test $$pass = 1 || echo --markers $(3)/reports/$(2)_1.drc.rpt); \
	    $(CHECK_PYTHON) scripts/trunk_cuts.py --def $(3)/$(1).def $(CHECK_LEF_ARGS) \
	        $(foreach root,$(CLOCK_ROOTS),--root $(root)) --state $(3)/$(2).json $$markers \
	        --tcl $(3)/$(2)_$$pass.tcl 2>&1 | tee $(3)/logs/$(2)_$$pass.log || exit 1; \
	    FLOW_DIR=$(3) ECO_FROM=$(1) ECO_TO=$(2)_$$pass TRUNK_CUTS=$(3)/$(2)_$$pass.tcl \
	        SDC=constraints/func.sdc $(call layout,flow/trunk_cuts.tcl) > $(3)/logs/$(2)_$$pass.layout.log 2>&1 || exit 1; \
	done
	$(CHECK_PYTHON) scripts/router_violations.py --report $(3)/reports/$(2)_2.drc.rpt | tee $(3)/logs/$(2)_drc.log
	cp $(3)/$(2)_2.odb $(3)/$(2).odb; cp $(3)/$(2)_2.def $(3)/$(2).def
endef

$(FLOW)/5_5_cuts.odb: $(FLOW)/5_4_trunk.odb flow/trunk_cuts.tcl scripts/trunk_cuts.py scripts/clock_ndr.py $(BACK_END_SCRIPTS)
	$(call trunk_cuts,5_4_trunk,5_5_cuts,$(FLOW))

eco: $(FLOW)/5_5_cuts.odb

# ------------------------------------------------------------------------------
# Fill, final views, GDS and picture
# ------------------------------------------------------------------------------
GDS     := $(FLOW)/$(DESIGN).gds
PICTURE := $(FLOW)/$(DESIGN)_routed.png

$(FLOW)/6_final.odb: $(FLOW)/5_5_cuts.odb flow/finish.tcl $(BACK_END_SCRIPTS)
	ROUTED=5_5_cuts $(call layout,flow/finish.tcl) 2>&1 | tee $(LOGS)/6_final.log

$(GDS): $(FLOW)/6_final.odb flow/stream.py
	$(STREAM_PYTHON) flow/stream.py --settings flow/settings.tcl --def $(FLOW)/6_final.def --gds $@ \
	    2>&1 | tee $(LOGS)/6_stream.log

$(PICTURE): $(FLOW)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/6_final.def IMAGE=$@ WIDTH=800 \
	    openroad -exit flow/picture.tcl 2>&1 | tee $(LOGS)/6_picture.log

final: $(FLOW)/6_final.odb $(PICTURE)

gds: $(GDS) $(PICTURE)

# ------------------------------------------------------------------------------
# ECO on the routed release database
# ------------------------------------------------------------------------------
# An ECO's RTL and test change stands as patches in eco/, applied to a copy
# of the sources in build/eco/src, whose cases are written again by the
# patched generators. The copy is synthesized, and its netlist is patched
# into the final database of the release in build/eco/flow. Cells of the
# release keep their places, new cells go into free sites, and only the nets
# that the patch and its repair touch are routed again. The ECO brings its
# own sign-off configuration with a [frozen] table.
ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_LOGS     := $(ECO_FLOW)/logs
ECO_REPORTS  := $(ECO_FLOW)/reports
ECO_NETLIST  := $(ECO_FLOW)/synth/$(DESIGN).v
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests design.json
ECO_INPUTS   := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
BASE_DB      := $(FLOW)/6_final.odb
ECO_GDS      := $(ECO_FLOW)/$(DESIGN).gds
ECO_PICTURE  := $(ECO_FLOW)/$(DESIGN)_routed.png

$(ECO_SRC)/design.json: $(ECO_PATCHES) scripts/eco_source.py $(ECO_INPUTS)
	$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	    $(foreach path,$(ECO_COPIED),--copy $(path))

eco-source: $(ECO_SRC)/design.json

$(ECO_LOGS) $(ECO_REPORTS):
	mkdir -p $@

$(ECO_FLOW)/rtl.f: $(ECO_SRC)/design.json | $(ECO_LOGS)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO_NETLIST): $(ECO_FLOW)/rtl.f $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl | $(ECO_LOGS) $(ECO_REPORTS)
	$(call synthesize,$(ECO_FLOW)/rtl.f,$(ECO_FLOW)/synth,constraints/flow.sdc,LEROS_IME_LANES=$(LANES)) 2>&1 \
	    | tee $(ECO_LOGS)/1_synth.log
	$(PYTHON) flow/cell_count.py --settings flow/settings.tcl --netlist $@ | tee $(ECO_REPORTS)/synth_cells.txt

eco-synth: $(ECO_NETLIST)

ECO_LIBERTY := $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIB_SLOW),--liberty $(lib))

$(ECO_FLOW)/eco_patch.tcl: $(ECO_NETLIST) $(BASE_DB) scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --old $(NETLIST) --new $(ECO_NETLIST) $(ECO_LIBERTY) \
	    --out $(ECO_FLOW)/eco_patch.json --tcl $@ | tee $(ECO_REPORTS)/eco_patch.txt

$(ECO_FLOW)/eco_1_function.odb: $(ECO_FLOW)/eco_patch.tcl $(BASE_DB) flow/eco_function.tcl \
                                flow/eco_dead_cells.tcl flow/clock_rule.tcl $(BACK_END_SCRIPTS) $(CONSTRAINTS)
	cp $(BASE_DB) $(ECO_FLOW)/eco_0_base.odb
	FLOW_DIR=$(ECO_FLOW) ECO_FROM=eco_0_base ECO_TO=eco_1_function ECO_PATCH=$(ECO_FLOW)/eco_patch.tcl \
	    SDC=constraints/func.sdc $(call layout,flow/eco_function.tcl) 2>&1 | tee $(ECO_LOGS)/eco_1_function.log

# Repair of the changed paths, one round a mode
$(ECO_FLOW)/eco_4_repair.odb: $(ECO_FLOW)/eco_1_function.odb flow/eco_repair.tcl $(BACK_END_SCRIPTS) $(CONSTRAINTS)
	previous=eco_1_function; round=1; \
	for mode in $(ECO_MODES); do \
	    round=$$((round + 1)); \
	    FLOW_DIR=$(ECO_FLOW) ECO_FROM=$$previous ECO_TO=eco_$${round}_$$mode \
	        ECO_BASE_CELLS=$(ECO_FLOW)/eco_1_function_base_cells.txt \
	        ECO_REMOVED_CELLS=$(ECO_FLOW)/eco_1_function_removed_cells.txt SDC=constraints/$$mode.sdc \
	        $(call layout,flow/eco_repair.tcl) 2>&1 | tee $(ECO_LOGS)/eco_$${round}_$$mode.log || exit 1; \
	    previous=eco_$${round}_$$mode; \
	done; \
	cp $(ECO_FLOW)/$$previous.odb $@; cp $(ECO_FLOW)/$$previous.def $(ECO_FLOW)/eco_4_repair.def

$(ECO_FLOW)/eco_5_trunk.odb: $(ECO_FLOW)/eco_4_repair.odb flow/trunk_eco.tcl scripts/clock_ndr.py scripts/trunk_detour.py $(BACK_END_SCRIPTS)
	$(call trunk_eco,eco_4_repair,eco_5_trunk,$(ECO_FLOW))

release-eco: $(ECO_FLOW)/eco_5_trunk.odb

$(ECO_FLOW)/eco_6_cuts.odb: $(ECO_FLOW)/eco_5_trunk.odb flow/trunk_cuts.tcl scripts/trunk_cuts.py scripts/clock_ndr.py \
                            $(BACK_END_SCRIPTS)
	$(call trunk_cuts,eco_5_trunk,eco_6_cuts,$(ECO_FLOW))

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco_6_cuts.odb flow/finish.tcl $(BACK_END_SCRIPTS)
	FLOW_DIR=$(ECO_FLOW) ROUTED=eco_6_cuts $(call layout,flow/finish.tcl) 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_GDS): $(ECO_FLOW)/6_final.odb flow/stream.py
	$(STREAM_PYTHON) flow/stream.py --settings flow/settings.tcl --def $(ECO_FLOW)/6_final.def --gds $@ \
	    2>&1 | tee $(ECO_LOGS)/6_stream.log

$(ECO_PICTURE): $(ECO_FLOW)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FLOW)/6_final.def IMAGE=$@ WIDTH=800 \
	    openroad -exit flow/picture.tcl 2>&1 | tee $(ECO_LOGS)/6_picture.log

eco-gds: $(ECO_GDS) $(ECO_PICTURE)

# ------------------------------------------------------------------------------
# Metal-only ECO on a frozen base
# ------------------------------------------------------------------------------
# A change in metal alone, on the spare and retired cells of a routed base.
# The base's database and DEF are copied into the stage's folder once, and
# are never built from here, because a frozen base must not change. The
# change file is resolved against the base's DEF, the router lays out only
# the nets that it changes while every other wire is held, and those nets
# are spliced into the base's DEF. No cell is added, removed or moved, and
# no fill or diode is placed. The stage is judged by its own sign-off
# configuration and is not part of make signoff. A new base needs a new
# folder, or make metal-eco-clean.
METAL_ECO_BASE   ?= $(FLOW)/6_final.odb
METAL_ECO_CHANGE ?= eco/revision_5.metal
METAL_ECO        ?= $(BUILD)/metal_eco
METAL_ECO_LOGS   := $(METAL_ECO)/logs
METAL_ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
METAL_ECO_GDS    := $(METAL_ECO)/$(DESIGN).gds

.PHONY: metal-eco metal-eco-clean metal-eco-fail

$(METAL_ECO)/0_base.odb:
	@test -f $(METAL_ECO_BASE) -a -f $(basename $(METAL_ECO_BASE)).def || \
	    { echo "metal ECO: no base $(METAL_ECO_BASE) with its DEF beside it"; exit 1; }
	mkdir -p $(METAL_ECO_LOGS) $(METAL_ECO)/reports
	cp $(basename $(METAL_ECO_BASE)).def $(METAL_ECO)/0_base.def
	cp $(METAL_ECO_BASE) $@.part && mv $@.part $@
	echo "$(METAL_ECO_BASE)" > $(METAL_ECO)/base.txt

# The folder's copy must be of the base that the command line names
metal_eco_base_check = test "$$(cat $(METAL_ECO)/base.txt)" = "$(METAL_ECO_BASE)" || \
	{ echo "metal ECO: $(METAL_ECO) holds the base $$(cat $(METAL_ECO)/base.txt), not $(METAL_ECO_BASE)"; exit 1; }

$(METAL_ECO)/change.tcl: $(METAL_ECO_CHANGE) $(METAL_ECO)/0_base.odb scripts/metal_eco.py
	@$(metal_eco_base_check)
	$(CHECK_PYTHON) scripts/metal_eco.py --change $(METAL_ECO_CHANGE) --def $(METAL_ECO)/0_base.def \
	    $(CHECK_LEF_ARGS) --tcl $@ --moved $(METAL_ECO)/moved.txt 2>&1 | tee $(METAL_ECO_LOGS)/1_change.log

# Equivalence pairs registers by name, and a retired flop keeps the name of
# the register that a spare flop took over. The reference is therefore the
# changed RTL's netlist with each such register under its spare's name.
$(METAL_ECO)/synth.v: $(ECO_NETLIST) $(METAL_ECO)/change.tcl scripts/metal_eco_names.py
	$(PYTHON) scripts/metal_eco_names.py --netlist $(ECO_NETLIST) --moved $(METAL_ECO)/moved.txt --out $@ \
	    2>&1 | tee $(METAL_ECO_LOGS)/1_names.log

$(METAL_ECO)/1_routed.def: $(METAL_ECO)/change.tcl flow/metal_eco.tcl $(BACK_END_SCRIPTS) $(CONSTRAINTS)
	FLOW_DIR=$(METAL_ECO) ECO_FROM=0_base ECO_TO=1_routed METAL_ECO_TCL=$< SDC=constraints/func.sdc \
	    $(call layout,flow/metal_eco.tcl) 2>&1 | tee $(METAL_ECO_LOGS)/2_route.log

# The list of used spares and retired cells is the router stage's, because
# it adds the spare diodes that antenna repair takes
$(METAL_ECO)/6_final.def: $(METAL_ECO)/1_routed.def scripts/metal_eco_def.py
	$(CHECK_PYTHON) scripts/metal_eco_def.py splice --base $(METAL_ECO)/0_base.def --routed $< \
	    --nets $(METAL_ECO)/1_routed_nets.txt --eco $@.part 2>&1 | tee $(METAL_ECO_LOGS)/3_splice.log
	$(CHECK_PYTHON) scripts/metal_eco_def.py check --base $(METAL_ECO)/0_base.def --eco $@.part \
	    --nets $(METAL_ECO)/1_routed_nets.txt $(CHECK_LEF_ARGS) $(foreach layer,$(METAL_ECO_LAYERS),--layer $(layer)) \
	    --report $(METAL_ECO)/reports/rerouted_nets.txt 2>&1 | tee -a $(METAL_ECO_LOGS)/3_splice.log
	cp $(METAL_ECO)/1_routed_cells.txt $(METAL_ECO)/metal_eco_cells.txt
	mv $@.part $@

# Database and netlist of the spliced layout, and the timing of the changed
# nets in every mode and of the moved clock pins, beside the base's
METAL_ECO_MODES := func shift mbist

# $(call metal_eco_finish,STAGE,WRITE,MODE)
metal_eco_finish = FLOW_DIR=$(METAL_ECO) ECO_STAGE=$(1) METAL_ECO_WRITE=$(2) MODE=$(3) \
	METAL_ECO_TCL=$(METAL_ECO)/change.tcl METAL_ECO_NETS=$(METAL_ECO)/1_routed_nets.txt SDC=constraints/$(3).sdc \
	$(call layout,flow/metal_eco_finish.tcl)

$(METAL_ECO)/6_final.odb: $(METAL_ECO)/6_final.def flow/metal_eco_finish.tcl
	$(call metal_eco_finish,6_final,1,func) 2>&1 | tee $(METAL_ECO_LOGS)/4_finish.log

$(METAL_ECO)/reports/timing.txt: $(METAL_ECO)/6_final.odb flow/metal_eco_finish.tcl
	for stage in 0_base 6_final; do \
	    for mode in $(METAL_ECO_MODES); do \
	        test $$stage/$$mode = 6_final/func || \
	            $(call metal_eco_finish,$$stage,0,$$mode) > $(METAL_ECO_LOGS)/4_timing_$${stage}_$$mode.log 2>&1 || exit 1; \
	    done; \
	done
	for mode in $(METAL_ECO_MODES); do \
	    echo "=== $$mode: base, then change"; \
	    paste -d ' ' $(METAL_ECO)/reports/0_base_nets_$$mode.txt $(METAL_ECO)/reports/6_final_nets_$$mode.txt; \
	done > $@
	cat $@

$(METAL_ECO)/0_base.gds: $(METAL_ECO)/0_base.odb flow/stream.py
	$(STREAM_PYTHON) flow/stream.py --settings flow/settings.tcl --def $(METAL_ECO)/0_base.def --gds $@ \
	    2>&1 | tee $(METAL_ECO_LOGS)/5_stream_base.log

$(METAL_ECO_GDS): $(METAL_ECO)/6_final.odb flow/stream.py
	$(STREAM_PYTHON) flow/stream.py --settings flow/settings.tcl --def $(METAL_ECO)/6_final.def --gds $@ \
	    2>&1 | tee $(METAL_ECO_LOGS)/5_stream.log

# Layers of the GDS that differ from the base's
$(METAL_ECO)/reports/gds_layers.txt: $(METAL_ECO_GDS) $(METAL_ECO)/0_base.gds scripts/gds_layers.py
	$(STREAM_PYTHON) scripts/gds_layers.py --base $(METAL_ECO)/0_base.gds --eco $(METAL_ECO_GDS) --top $(DESIGN) \
	    --names $(call setting,platform)/sg13g2.lyp --threads 4 --out $@ 2>&1 | tee $(METAL_ECO_LOGS)/6_gds_layers.log

metal-eco: $(METAL_ECO)/reports/gds_layers.txt $(METAL_ECO)/reports/timing.txt $(METAL_ECO)/synth.v
	@$(metal_eco_base_check)
	@cat $(METAL_ECO)/metal_eco_cells.txt

metal-eco-clean:
	rm -rf $(METAL_ECO)

# The resolver and the splice check must pass the good case and fail on each
# patch of it. A patch named change_* spoils the change file, def_* the DEF.
METAL_ECO_CASES := tests/cases/metal_eco
METAL_ECO_TRIES := $(BUILD)/metal_eco_cases

metal-eco-fail:
	rm -rf $(METAL_ECO_TRIES); mkdir -p $(METAL_ECO_TRIES)
	$(CHECK_PYTHON) scripts/metal_eco.py --change $(METAL_ECO_CASES)/good.metal --def $(METAL_ECO_CASES)/base.def \
	    $(CHECK_LEF_ARGS) --tcl $(METAL_ECO_TRIES)/good.tcl --moved $(METAL_ECO_TRIES)/moved.txt \
	    > $(METAL_ECO_TRIES)/good_change.log 2>&1 || \
	    { cat $(METAL_ECO_TRIES)/good_change.log; echo "metal ECO resolver failed the good case"; exit 1; }
	grep -qxF 'moved u_nv_row/count_low_q[1]$$_DFF_P_ spare_0_0_dff0' $(METAL_ECO_TRIES)/moved.txt || \
	    { cat $(METAL_ECO_TRIES)/moved.txt; echo "metal ECO resolver did not find the register moved onto the spare flop"; exit 1; }
	$(CHECK_PYTHON) scripts/metal_eco_def.py check --base $(METAL_ECO_CASES)/base.def --eco $(METAL_ECO_CASES)/eco.def \
	    --nets $(METAL_ECO_CASES)/nets.txt $(CHECK_LEF_ARGS) $(foreach layer,$(METAL_ECO_LAYERS),--layer $(layer)) \
	    > $(METAL_ECO_TRIES)/good_def.log 2>&1 || \
	    { cat $(METAL_ECO_TRIES)/good_def.log; echo "metal ECO splice check failed the good case"; exit 1; }
	@echo "metal ECO resolver and splice check pass the good case"
	for case in $(METAL_ECO_CASES)/*.patch; do \
	    name=$$(basename $$case .patch); folder=$(METAL_ECO_TRIES)/$$name; mkdir -p $$folder; \
	    cp $(METAL_ECO_CASES)/good.metal $(METAL_ECO_CASES)/eco.def $$folder/; \
	    patch -s -p1 -d $$folder --fuzz=0 < $$case || { echo "$$case does not apply"; exit 1; }; \
	    case $$name in \
	        change_*) command="scripts/metal_eco.py --change $$folder/good.metal --def $(METAL_ECO_CASES)/base.def \
	                  $(CHECK_LEF_ARGS) --tcl $$folder/change.tcl";; \
	        def_*)    command="scripts/metal_eco_def.py check --base $(METAL_ECO_CASES)/base.def --eco $$folder/eco.def \
	                  --nets $(METAL_ECO_CASES)/nets.txt $(CHECK_LEF_ARGS) $(foreach layer,$(METAL_ECO_LAYERS),--layer $(layer))";; \
	        *)        echo "$$case is neither a change_ nor a def_ case"; exit 1;; \
	    esac; \
	    if $(CHECK_PYTHON) $$command > $$folder/run.log 2>&1; then \
	        cat $$folder/run.log; echo "metal ECO: $$name passed, and must fail"; exit 1; \
	    else echo "metal ECO: $$name fails as it must: $$(grep -m 1 FAIL $$folder/run.log)"; fi; \
	done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The layout is rebuilt as far as it is stale, so from a clean checkout this
# is the whole flow to GDS. The own checks read the IR currents of the
# sign-off run, so they come after it. Every step runs, whatever the one
# before gave. Each ends OPEN, with exit 0, when all that it misses stands in
# signoff/pending.
SIGNOFF_JOBS ?= 6

signoff-run: $(GDS)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS)

signoff:
	$(MAKE) --no-print-directory $(GDS)
	@failed=""; \
	$(MAKE) --no-print-directory signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "RELEASE LAYOUT FAIL:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Full DRC decks and the stricter antenna deck
# ------------------------------------------------------------------------------
# Sign-off leaves out the kit's extra rules at this size, and its antenna
# checks count a diode that only a higher metal joins. These targets run the
# drc check with the extra and density rules, and a stricter copy of the
# kit's antenna deck. Neither is part of make signoff. Both judge DECKS_GDS,
# which another layout can take on the command line. The layout is no
# prerequisite, so that these targets never start the flow.
DECKS_DEF          ?= $(FLOW)/6_final.def
DECKS_GDS          ?= $(GDS)
DECKS_CORES        ?= 4
FULL_DRC_OUT       ?= $(BUILD)/full_drc
STRICT_ANTENNA_OUT ?= $(BUILD)/strict_antenna
KIT_RULE_DECKS     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: full-drc strict-antenna strict-antenna-fail

full-drc:
	signoff run signoff/$(DESIGN)_full_decks.toml --only drc -j $(DECKS_CORES) --out $(FULL_DRC_OUT) \
	    -D layout_def=$(DECKS_DEF) -D layout_gds=$(DECKS_GDS)

# The copy counts a diode only where the metal up to the layer being judged
# joins it to the gate. It is made at run time from the kit's deck and is
# never committed.
$(STRICT_ANTENNA_OUT)/strict_antenna.drc: $(KIT_RULE_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $< > $@

strict-antenna: $(STRICT_ANTENNA_OUT)/strict_antenna.drc
	rm -f $(STRICT_ANTENNA_OUT)/antenna.lyrdb
	start=$$(date +%s); \
	klayout -b -r $< -rd input=$(abspath $(DECKS_GDS)) -rd topcell=$(DESIGN) -rd report=$(abspath $(STRICT_ANTENNA_OUT))/antenna.lyrdb \
	    -rd threads=$(DECKS_CORES) > $(STRICT_ANTENNA_OUT)/antenna.log 2>&1; \
	status=$$?; echo "strict antenna deck: exit $$status after $$(( $$(date +%s) - start )) s on $(DECKS_GDS)"
	$(CHECK_PYTHON) scripts/strict_antenna.py --deck $< --report $(STRICT_ANTENNA_OUT)/antenna.lyrdb --top $(DESIGN) \
	    --def $(DECKS_DEF) $(CHECK_LEF_ARGS) | tee $(STRICT_ANTENNA_OUT)/summary.txt

# Each bad report must fail the summary. The case missing has no file.
STRICT_ANTENNA_CASES := over_limit inner_margin no_ratio unfinished missing

strict-antenna-fail: $(STRICT_ANTENNA_OUT)/strict_antenna.drc
	for case in $(STRICT_ANTENNA_CASES); do \
	    if $(CHECK_PYTHON) scripts/strict_antenna.py --deck $< --report tests/cases/strict_antenna/$$case.lyrdb \
	        --top $(DESIGN) --def tests/cases/strict_antenna/edge.def $(CHECK_LEF_ARGS) \
	        > $(STRICT_ANTENNA_OUT)/fail_$$case.txt 2>&1; then \
	        echo "strict antenna summary passed the bad report $$case"; exit 1; \
	    else echo "strict antenna summary fails on $$case as it must: $$(grep -m 1 FAIL $(STRICT_ANTENNA_OUT)/fail_$$case.txt)"; fi; \
	done

# ------------------------------------------------------------------------------
# Continuous integration: synthesis through global placement
# ------------------------------------------------------------------------------
CI_MODES      := flow func mbist shift
SIGNOFF_MODES := func mbist shift

$(REPORTS)/checks_%.txt: $(FLOW)/3_1_place.odb flow/checks.tcl flow/clock_gates.tcl $(CONSTRAINTS) | $(REPORTS)
	STAGE=3_1_place MODE=$* SDC=constraints/$*.sdc \
	    $(call layout,flow/checks.tcl) 2>&1 | tee $(LOGS)/checks_$*.log

ci-flow: $(foreach mode,$(CI_MODES),$(REPORTS)/checks_$(mode).txt) $(EQUIVALENCE)/place/result.txt
	cat $(foreach mode,$(SIGNOFF_MODES),$(REPORTS)/checks_$(mode)_unconstrained.txt) | sort | uniq -c \
	    | awk '$$1 == $(words $(SIGNOFF_MODES)) { print "untimed in every mode: " $$2; failed = 1 } END { exit failed }'

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------
$(EQUIVALENCE)/reference.v: $(RTL) $(FLOW)/rtl.f | $(LOGS)
	mkdir -p $(EQUIVALENCE)
	$(call reference,$(FLOW)/rtl.f,$@,LEROS_IME_LANES=$(LANES)) 2>&1 | tee $(LOGS)/equivalence_reference.log

# $(call prove_netlist,NAME,NETLIST): the checker's folder holds its inputs in in/
define prove_netlist
	rm -rf $(EQUIVALENCE)/$(1)
	mkdir -p $(EQUIVALENCE)/$(1)/in
	cp $(EQUIVALENCE)/reference.v $(EQUIVALENCE)/reference.v.boxes $(2) $(EQUIVALENCE)/$(1)/in/
	cp -r $(SYNTH)/stages $(EQUIVALENCE)/$(1)/in/stages
	$(call equivalence_job,$(EQUIVALENCE)/$(1),reference.v,$(notdir $(2)),stages)
	($(call prove,$(EQUIVALENCE)/$(1))) 2>&1 | tee $(LOGS)/equivalence_$(1).log
	echo pass > $(EQUIVALENCE)/$(1)/result.txt
endef

$(EQUIVALENCE)/synth/result.txt: $(EQUIVALENCE)/reference.v $(NETLIST)
	$(call prove_netlist,synth,$(NETLIST))

$(EQUIVALENCE)/place/result.txt: $(EQUIVALENCE)/reference.v $(FLOW)/3_1_place.odb
	$(call prove_netlist,place,$(FLOW)/3_1_place.v)

equivalence: $(EQUIVALENCE)/synth/result.txt

# ------------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ------------------------------------------------------------------------------
early: $(FLOW)/3_1_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/3_1_place.def

check-floorplan: $(FLOW)/3_3_place_detail.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --def $(FLOW)/3_3_place_detail.def --start $(FLOW)/2_2_scan_swap.def

# ------------------------------------------------------------------------------
# Trial synthesis over the lane count
# ------------------------------------------------------------------------------
$(TRIAL)/lanes_%/$(DESIGN).v: $(RTL) $(FLOW)/rtl.f $(CONSTRAINTS) tools/synth.tcl | $(LOGS)
	$(call synthesize,$(FLOW)/rtl.f,$(TRIAL)/lanes_$*,constraints/flow.sdc,LEROS_IME_LANES=$*) \
	    > $(LOGS)/trial_lanes_$*.log 2>&1

trial: $(foreach lanes,$(TRIAL_LANES),$(TRIAL)/lanes_$(lanes)/$(DESIGN).v)
	$(PYTHON) flow/cell_count.py --settings flow/settings.tcl \
	    $(foreach lanes,$(TRIAL_LANES),--netlist $(TRIAL)/lanes_$(lanes)/$(DESIGN).v --label $(lanes)) \
	    | tee $(REPORTS)/trial.txt

clean:
	rm -rf $(FLOW)

# ------------------------------------------------------------------------------
# Commands on the path
# ------------------------------------------------------------------------------
# The tool includes add their own commands to TOOL_COMMANDS.
REQUIRED_COMMANDS := signoff verilator python3 patch $(sort $(TOOL_COMMANDS))

tools-present:
	@missing=0; \
	for command in $(REQUIRED_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "missing command: $$command"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "commands present: $(REQUIRED_COMMANDS)"

# ------------------------------------------------------------------------------
# Release 2.0 units beside the unit benches
# ------------------------------------------------------------------------------
# The gate benches run a unit beside its release 2.0 RTL, which is exported
# from its commit into build/ and renamed with the suffix _release_2_0.
UNIT_REFERENCE_COMMIT := 37c3dd6
UNIT_REFERENCE_DIR    := $(BUILD)/release_2_0
UNIT_REFERENCE_UNITS  := search_ctrl nv_row mbist_ctrl mbist_collar cur_ingest ref_ingest
UNIT_REFERENCE        := $(foreach unit,$(UNIT_REFERENCE_UNITS),$(UNIT_REFERENCE_DIR)/$(unit).sv)

# Several unit runs can start at once, so each file appears whole or not at all
$(UNIT_REFERENCE_DIR)/%.sv:
	mkdir -p $(@D)
	part=$@.$$$$; git show $(UNIT_REFERENCE_COMMIT):rtl/$*.sv | sed 's/^module $*\b/module $*_release_2_0/' > $$part \
	    && grep -q '^module $*_release_2_0\b' $$part && mv $$part $@

$(UNIT_DIR)/files.f: $(UNIT_REFERENCE)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI          := $(BUILD)/ci
CI_STEPS    := model cases unit rtl-signoff bench-lite-clock ci-flow equivalence \
               early check-floorplan floorplan-faults strict-antenna-fail own-checks-open-fail \
               trunk-detour-fault gate-check-fault unit-bad-inputs port-compare-fail gating-report-fail \
               gate-mutants-fail random-start-fail extra-bench-fail spare-report-fail revision-pairs-fail metal-eco-fail
CI_SIGNOFF  := lock,design,bench,coverage,mutants

.PHONY: ci model cases rtl-signoff floorplan-faults bench-lite-clock trunk-detour-fault gate-check-fault

model:
	$(PYTHON) model/leros_ime_model.py --selftest

# Committed cases must equal what their generators write now
cases:
	rm -rf $(CI)/cases
	$(PYTHON) model/gen_cases.py --out $(CI)/cases > /dev/null
	$(PYTHON) model/gen_correction_cases.py --out $(CI)/cases/unit_correction > /dev/null
	for case in $$(ls $(CI)/cases); do diff -r -q tests/cases/$$case $(CI)/cases/$$case || exit 1; done

rtl-signoff:
	signoff run signoff/$(DESIGN).toml --only $(CI_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_rtl

# Every bench run again with the bound check of the transfers from clk into
# the register file. Sign-off refuses a bench that binds into the design, so
# the check is not in the bench list of design.json.
bench-lite-clock:
	$(MAKE) --no-print-directory bench SIM_DIR=$(BUILD)/bench_lite_clock SIM_BENCH="$(SIM_BENCH) tb/lite_clock_checks.sv"

# Each bad input with the one check that must fail on it
FLOORPLAN_FAULTS := macro_turned:macros pin_wrong_side:pins die_too_large:outline start_over_target:utilization \
                    chain_end_late:scan flop_off_chain:scan

floorplan-faults:
	for fault in $(FLOORPLAN_FAULTS); do \
	    bad=tests/cases/floorplan/$${fault%%:*}.def; check=$${fault##*:}; \
	    $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --def $$bad --start $$bad --only $$check \
	        > $(CI)/$$(basename $$bad).log 2>&1; \
	    if grep -q "^FAIL  $$check" $(CI)/$$(basename $$bad).log; then \
	        echo "floorplan check $$check fails on $$bad as it must: $$(grep -A1 "^FAIL  $$check" $(CI)/$$(basename $$bad).log | tail -n 1)"; \
	    else cat $(CI)/$$(basename $$bad).log; echo "floorplan check $$check did not fail on the bad input $$bad"; exit 1; fi; \
	done

# The trunk rounds' guard must name the trunk that a round drew up a channel
# in steps, and nothing where the round left the wire as it was
TRUNK_DETOUR_CASE := tests/cases/trunk_detour

# The flow checks must fail on a constraint that disables a clock gate's arc
gate-check-fault: $(FLOW)/3_1_place.odb flow/checks.tcl flow/clock_gates.tcl
	mkdir -p $(CI)
	STAGE=3_1_place MODE=gate_disabled SDC=tests/cases/clock_gate_checks/gate_disabled.sdc \
	    $(call layout,flow/checks.tcl) > $(CI)/gate_disabled.log 2>&1 || true
	grep -q '^FAIL clock gate arc disabled: u_lane_clock_gate/u_cell' $(CI)/gate_disabled.log || \
	    { tail -n 20 $(CI)/gate_disabled.log; echo "flow checks did not fail on the disabled gate arc"; exit 1; }
	@echo "flow checks fail on the disabled gate arc as they must"

trunk-detour-fault:
	mkdir -p $(CI)
	$(CHECK_PYTHON) scripts/trunk_detour.py --first $(TRUNK_DETOUR_CASE)/first.def --round $(TRUNK_DETOUR_CASE)/round.def \
	    --list $(TRUNK_DETOUR_CASE)/list.txt --out $(CI)/trunk_detour_bad.txt
	test "$$(cat $(CI)/trunk_detour_bad.txt)" = clknet_1_0_clk || \
	    { echo "trunk detour guard did not name clknet_1_0_clk alone on the bad input"; exit 1; }
	$(CHECK_PYTHON) scripts/trunk_detour.py --first $(TRUNK_DETOUR_CASE)/first.def --round $(TRUNK_DETOUR_CASE)/first.def \
	    --list $(TRUNK_DETOUR_CASE)/list.txt --out $(CI)/trunk_detour_good.txt
	test ! -s $(CI)/trunk_detour_good.txt || { echo "trunk detour guard named a net on an unchanged round"; exit 1; }
	@echo "trunk detour guard names the stepped trunk alone, and nothing on an unchanged round"

# One line per step, then the count of passed and failed steps
ci:
	mkdir -p $(CI)
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -n 30 $(CI)/$$step.log; \
	    fi; \
	    echo "$$verdict  $$step  $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views are those of the released layout, with the reports of its
# sign-off run and own checks
VIEW_FLOW        := $(FLOW)
VIEW_LOGS        := $(LOGS)
VIEW_GDS         := $(GDS)
VIEW_SIGNOFF     := $(BUILD)/signoff/$(DESIGN)
VIEW_CHECKS      := $(BUILD)/checks
VIEWS            := $(VIEW_FLOW)/views
VIEW_CHECK       := $(VIEW_FLOW)/views_check
VIEW_CORNERS     := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES       := func mbist shift
VIEW_CASES       := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_RAILS       := VDD VSS
VIEW_SCRIPTS     := flow/views_open.tcl flow/views_table.tcl flow/settings.tcl

VIEW_SPEF        := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(DESIGN)_$(corner).spef)
VIEW_LIB         := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/$(DESIGN)_$(corner).lib)
VIEW_MODEL_SDC   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/$(DESIGN)_func_$(corner).sdc)
VIEW_SDC         := $(foreach case,$(VIEW_CASES),$(VIEWS)/constraints/$(DESIGN)_$(case).sdc)
VIEW_REPORTS     := $(addprefix $(VIEWS)/reports/,supply_em.txt ir_drop.txt scan_shift.txt mbist.txt sdc_slack.txt crosstalk.txt \
                    $(foreach order,$(RESET_ORDERS),reset_netlist_$(order).txt reset_rtl_$(order).txt))

# Mode and corner of a stem such as func_slow_1p08V_125C
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

.PHONY: views views-check views-check-fail

$(VIEWS)/gds/$(DESIGN).gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/lef/$(DESIGN).lef $(VIEWS)/verilog/$(DESIGN).v &: $(VIEW_FLOW)/6_final.odb flow/views.tcl flow/settings.tcl | $(VIEW_LOGS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) $(call layout,flow/views.tcl) 2>&1 | tee $(VIEW_LOGS)/7_views.log

# The parasitics are sign-off's own extraction. The layout tool's extraction
# of the database put port paths up to 83 ps away from sign-off's figures.
# The timing sessions read sign-off's export of the layout with them, because
# the final DEF escapes the slashes in some names and the SPEF does not.
export VIEW_LAYOUT := $(VIEW_SIGNOFF)/layout/final.def

$(VIEWS)/spef/$(DESIGN)_%.spef: $(VIEW_SIGNOFF)/parasitics/%.spef $(VIEW_FLOW)/6_final.odb
	@test $< -nt $(VIEW_FLOW)/6_final.def || { echo "views: $< is older than the final layout, run make signoff"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints and timing models, one corner a session
# ------------------------------------------------------------------------------
# Each mode is read at one corner, as sign-off reads it, and written back out
# with the port delays as numbers against the clock edge. The numbers hold
# the corner's clock arrival, so every corner has its own file.
$(VIEWS)/constraints/$(DESIGN)_%.sdc $(VIEW_CHECK)/%_groups.txt: $(VIEW_SPEF) $(VIEW_LAYOUT) flow/views_sdc.tcl \
        $(VIEW_SCRIPTS) $(CONSTRAINTS) | $(VIEW_LOGS)
	mkdir -p $(VIEW_CHECK)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	    VIEW_GROUPS=$(VIEW_CHECK)/$*_groups.txt $(call view_timing,flow/views_sdc.tcl) 2>&1 | tee $(VIEW_LOGS)/7_views_sdc_$*.log

# The chip's constraints of each model are the functional ones of its corner
# without the driving cells, because the chip adds its real drivers
$(VIEWS)/lib/$(DESIGN)_func_%.sdc: $(VIEWS)/constraints/$(DESIGN)_func_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The model is written from sign-off's timer: the worst path of every port,
# check and transition under the corner's full functional constraints
VIEW_PLATFORM := $(call setting,platform)

$(VIEW_CHECK)/model/$(DESIGN)_%_paths.txt: $(VIEWS)/spef/$(DESIGN)_%.spef $(VIEWS)/constraints/$(DESIGN)_func_%.sdc $(VIEW_LAYOUT) \
        flow/views_corner.tcl $(VIEW_SCRIPTS) | $(VIEW_LOGS)
	mkdir -p $(@D)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_SDC=$(word 2,$^) VIEW_PATHS=$@ \
	    $(call view_timing,flow/views_corner.tcl) 2>&1 | tee $(VIEW_LOGS)/7_views_$*.log
	@grep -q '^=== end' $@ || { echo "views: the port paths of $* did not finish"; exit 1; }

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/model/$(DESIGN)_$(corner)_paths.txt)

$(VIEWS)/lib/$(DESIGN)_%.lib $(VIEW_CHECK)/model/$(DESIGN)_%_ports.txt: $(VIEW_CHECK)/model/$(DESIGN)_%_paths.txt \
        $(VIEWS)/constraints/$(DESIGN)_func_%.sdc flow/views_liberty.py
	mkdir -p $(VIEWS)/lib
	$(PYTHON) flow/views_liberty.py --corner $* --library $(DESIGN)_$* --cell $(DESIGN) --sdc $(word 2,$^) \
	    --cell-library $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$*.lib --ports $(VIEW_CHECK)/model/$(DESIGN)_$*_ports.txt \
	    $< $(VIEWS)/lib/$(DESIGN)_$*.lib

# ------------------------------------------------------------------------------
# Port slack of the written constraints against sign-off
# ------------------------------------------------------------------------------
$(VIEW_CHECK)/%_written.txt: $(VIEWS)/constraints/$(DESIGN)_%.sdc $(VIEW_LAYOUT) flow/views_slack.tcl $(VIEW_SCRIPTS)
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(call view_corner,$*) VIEW_SDC=$< VIEW_SLACK=$@ \
	    $(call view_timing,flow/views_slack.tcl) 2>&1 | tee $(VIEW_LOGS)/7_views_slack_$*.log

view_tables = $(foreach case,$(1),--view $(call view_mode,$(case)) $(call view_corner,$(case)) \
              $(VIEW_CHECK)/$(case)_groups.txt $(VIEW_CHECK)/$(case)_written.txt)

$(VIEWS)/reports/sdc_slack.txt: flow/compare_slack.py $(VIEW_SIGNOFF)/report.json \
        $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/$(case)_groups.txt $(VIEW_CHECK)/$(case)_written.txt)
	@test $(VIEW_SIGNOFF)/report.json -nt $(VIEW_FLOW)/6_final.def || \
	    { echo "views: $(VIEW_SIGNOFF)/report.json is older than the final layout, run make signoff"; exit 1; }
	mkdir -p $(@D)
	$(PYTHON) flow/compare_slack.py --limit-ps 5 --signoff $(VIEW_SIGNOFF) $(call view_tables,$(VIEW_CASES)) \
	    > $@ || { grep FAIL $@; exit 1; }
	@tail -n 1 $@

# ------------------------------------------------------------------------------
# Port slack of the timing models against sign-off
# ------------------------------------------------------------------------------
# Each model is read as the one cell of a wrapper written at run time, under
# the clocks and port budgets of its corner's functional file and with the
# driving cells of its full one at the wrapper's inputs.
VIEW_MODEL_SCRIPTS := flow/views_model.tcl flow/views_table.tcl flow/settings.tcl

$(VIEW_CHECK)/%_model.txt: $(VIEWS)/lib/$(DESIGN)_%.lib $(VIEWS)/lib/$(DESIGN)_func_%.sdc $(VIEWS)/constraints/$(DESIGN)_func_%.sdc \
        $(VIEW_MODEL_SCRIPTS) | $(VIEW_LOGS)
	mkdir -p $(VIEW_CHECK)/model
	VIEW_CORNER=$* VIEW_MODEL=$< VIEW_MODEL_SDC=$(word 2,$^) VIEW_SDC=$(word 3,$^) VIEW_MODEL_DIR=$(VIEW_CHECK)/model VIEW_SLACK=$@ \
	    $(call view_timing,flow/views_model.tcl) 2>&1 | tee $(VIEW_LOGS)/7_views_model_$*.log

$(VIEWS)/reports/model_slack.txt: flow/compare_slack.py $(VIEW_SIGNOFF)/report.json \
        $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/func_$(corner)_groups.txt $(VIEW_CHECK)/$(corner)_model.txt \
        $(VIEW_CHECK)/model/$(DESIGN)_$(corner)_ports.txt)
	@test $(VIEW_SIGNOFF)/report.json -nt $(VIEW_FLOW)/6_final.def || \
	    { echo "views: $(VIEW_SIGNOFF)/report.json is older than the final layout, run make signoff"; exit 1; }
	mkdir -p $(@D)
	$(PYTHON) flow/compare_slack.py --label views_model --limit-ps 5 --signoff $(VIEW_SIGNOFF) \
	    $(foreach corner,$(VIEW_CORNERS),--view func $(corner) $(VIEW_CHECK)/func_$(corner)_groups.txt $(VIEW_CHECK)/$(corner)_model.txt \
	        --ports $(corner) $(VIEW_CHECK)/model/$(DESIGN)_$(corner)_ports.txt) \
	    > $@ || { grep FAIL $@; exit 1; }
	@tail -n 1 $@

views-check: $(VIEWS)/reports/sdc_slack.txt $(VIEWS)/reports/model_slack.txt

# The functional constraints of the slow corner without their derates must
# fail the comparison
VIEW_BAD := $(VIEW_CHECK)/no_derate_func_slow_1p08V_125C

views-check-fail: $(VIEWS)/constraints/$(DESIGN)_func_slow_1p08V_125C.sdc $(VIEW_CHECK)/func_slow_1p08V_125C_groups.txt
	grep -v '^set_timing_derate' $< > $(VIEW_BAD).sdc
	FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=slow_1p08V_125C VIEW_SDC=$(VIEW_BAD).sdc VIEW_SLACK=$(VIEW_BAD).txt \
	    $(call view_timing,flow/views_slack.tcl) > $(VIEW_BAD).log 2>&1
	@if $(PYTHON) flow/compare_slack.py --limit-ps 5 --signoff $(VIEW_SIGNOFF) \
	        --view func slow_1p08V_125C $(VIEW_CHECK)/func_slow_1p08V_125C_groups.txt $(VIEW_BAD).txt \
	        > $(VIEW_BAD)_compare.txt; then \
	    echo "views_slack: PASSED on its bad input, see $(VIEW_BAD)_compare.txt"; exit 1; \
	else \
	    echo "views_slack: fails as it must: $$(grep -c FAIL $(VIEW_BAD)_compare.txt) rows, first $$(grep -m 1 FAIL $(VIEW_BAD)_compare.txt | cut -d " " -f 3-)"; \
	fi

# The slow model without the condition on its late arcs must fail the model
# comparison, because the timer then keeps one arc of each pair
VIEW_BAD_MODEL := $(VIEW_CHECK)/one_arc_slow_1p08V_125C

views-check-fail: $(VIEW_BAD_MODEL)_compare.txt

$(VIEW_BAD_MODEL)_compare.txt: $(VIEWS)/lib/$(DESIGN)_slow_1p08V_125C.lib $(VIEWS)/lib/$(DESIGN)_func_slow_1p08V_125C.sdc \
        $(VIEWS)/constraints/$(DESIGN)_func_slow_1p08V_125C.sdc $(VIEW_CHECK)/func_slow_1p08V_125C_groups.txt \
        $(VIEW_CHECK)/model/$(DESIGN)_slow_1p08V_125C_ports.txt $(VIEW_MODEL_SCRIPTS)
	mkdir -p $(VIEW_BAD_MODEL)
	grep -v 'sdf_cond' $< > $(VIEW_BAD_MODEL)/$(DESIGN)_slow_1p08V_125C.lib
	VIEW_CORNER=slow_1p08V_125C VIEW_MODEL=$(VIEW_BAD_MODEL)/$(DESIGN)_slow_1p08V_125C.lib VIEW_MODEL_SDC=$(word 2,$^) \
	    VIEW_SDC=$(word 3,$^) VIEW_MODEL_DIR=$(VIEW_BAD_MODEL) VIEW_SLACK=$(VIEW_BAD_MODEL).txt \
	    $(call view_timing,flow/views_model.tcl) > $(VIEW_BAD_MODEL).log 2>&1
	@if $(PYTHON) flow/compare_slack.py --label views_model --limit-ps 5 --signoff $(VIEW_SIGNOFF) \
	        --view func slow_1p08V_125C $(VIEW_CHECK)/func_slow_1p08V_125C_groups.txt $(VIEW_BAD_MODEL).txt \
	        --ports slow_1p08V_125C $(word 5,$^) > $@; then \
	    echo "views_model: PASSED on its bad input, see $@"; exit 1; \
	else \
	    echo "views_model: fails as it must: $$(grep -c FAIL $@) rows, first $$(grep -m 1 FAIL $@ | cut -d " " -f 3-)"; \
	fi

# ------------------------------------------------------------------------------
# Reports of the sign-off run and the own checks
# ------------------------------------------------------------------------------
# make signoff leaves these, and views never runs it. A report that is
# missing, or older than the final layout, stops here with what to run.
$(VIEW_SIGNOFF)/report.json $(foreach rail,$(VIEW_RAILS),$(VIEW_SIGNOFF)/ir/$(rail).log) $(VIEW_CHECKS)/supply_em.log \
        $(VIEW_CHECKS)/reset_noise.log $(foreach corner,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(corner).spef) $(VIEW_LAYOUT):
	@echo "views: no $@, run make signoff (sign-off, then the own checks)"; exit 1

$(VIEW_CHECKS)/scan/scan_shift.log:
	@echo "views: no $@, run make check-scan-shift"; exit 1

$(VIEW_CHECKS)/mbist/mbist.log:
	@echo "views: no $@, run make check-mbist-netlist"; exit 1

$(VIEW_CHECKS)/xcheck/%.log:
	@echo "views: no $@, run make check-xcheck"; exit 1

# $(call take_report,SOURCE,VERDICT): a copy of a report that holds its verdict line
define take_report
	@test $(1) -nt $(VIEW_FLOW)/6_final.def || { echo "views: $(1) is older than the final layout, run make signoff"; exit 1; }
	@grep -Eq '$(2)' $(1) || { echo "views: $(1) has no verdict line ($(2)), so its run did not finish"; exit 1; }
	mkdir -p $(@D)
	cp $(1) $@
	@echo "$(notdir $@): $$(grep -E -m 1 '$(2)' $@)"
endef

$(VIEWS)/reports/supply_em.txt: $(VIEW_CHECKS)/supply_em.log $(VIEW_FLOW)/6_final.odb
	$(call take_report,$<,^supply_em: (PASS|FAIL))

$(VIEWS)/reports/crosstalk.txt: $(VIEW_CHECKS)/reset_noise.log $(VIEW_FLOW)/6_final.odb
	$(call take_report,$<,^reset_noise: (PASS|FAIL))

$(VIEWS)/reports/scan_shift.txt: $(VIEW_CHECKS)/scan/scan_shift.log $(VIEW_FLOW)/6_final.odb
	$(call take_report,$<,^SCAN SHIFT (PASS|FAIL))

$(VIEWS)/reports/mbist.txt: $(VIEW_CHECKS)/mbist/mbist.log $(VIEW_FLOW)/6_final.odb
	$(call take_report,$<,^MBIST CHECK (PASS|FAIL))

$(VIEWS)/reports/reset_%.txt: $(VIEW_CHECKS)/xcheck/%.log $(VIEW_FLOW)/6_final.odb
	$(call take_report,$<,^XCHECK (PASS|FAIL))

# Worst drop of each rail from sign-off, with the tap currents of the EM check
$(VIEWS)/reports/ir_drop.txt: $(VIEW_SIGNOFF)/report.json $(foreach rail,$(VIEW_RAILS),$(VIEW_SIGNOFF)/ir/$(rail).log) \
        $(VIEW_CHECKS)/supply_em.log $(VIEW_FLOW)/6_final.odb flow/views_ir.py
	@test $(VIEW_CHECKS)/supply_em.log -nt $(VIEW_FLOW)/6_final.def || \
	    { echo "views: $(VIEW_CHECKS)/supply_em.log is older than the final layout, run make signoff"; exit 1; }
	mkdir -p $(@D)
	$(PYTHON) flow/views_ir.py --signoff $(VIEW_SIGNOFF)/report.json --supply-em $(VIEW_CHECKS)/supply_em.log \
	    $(foreach rail,$(VIEW_RAILS),--ir-log $(rail)=$(VIEW_SIGNOFF)/ir/$(rail).log) --def $(VIEW_FLOW)/6_final.def \
	    > $@ || { tail -n 1 $@; exit 1; }
	@echo "$(notdir $@): $$(tail -n 1 $@)"

views: $(VIEWS)/gds/$(DESIGN).gds $(VIEWS)/lef/$(DESIGN).lef $(VIEWS)/verilog/$(DESIGN).v \
        $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_MODEL_SDC) $(VIEW_SDC) $(VIEW_REPORTS)
