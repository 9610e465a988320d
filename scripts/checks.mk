# ------------------------------------------------------------------------------
# checks.mk  Own checks on the layout, the netlist and the IR run
# ------------------------------------------------------------------------------
# Tool commands come from tools/checks.mk. Every path below can be given on
# the make command line, so the checks run on the final files or on others.

CHECKS          := build/checks
CHECK_PYTHON    := PYTHONPATH=scripts python3
CHECK_CONFIG    ?= signoff/$(DESIGN).toml
SIGNOFF_OUT     ?= build/signoff/$(DESIGN)

toml_file = $(shell python3 -c 'import os, re, sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	path = config.get("files", {}).get(sys.argv[2], ""); names = {**os.environ, **config.get("vars", {})}; \
	print(re.sub(r"\$$(\w+)", lambda match: names.get(match[1], match[0]), path))' $(CHECK_CONFIG) $(1) 2>/dev/null)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
START_DEF       ?= $(FLOW)/2_2_scan_swap.def
ifndef FINAL_DEF
FINAL_DEF       := $(or $(call toml_file,def),build/flow/6_final.def)
endif
FINAL_SPEF      ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/*slow*.spef))
IR_CURRENTS     ?= VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv
INSTANCE_POWER  ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_FOLDER       ?= $(SIGNOFF_OUT)/ir
CLOCK_ROOTS     ?= u_clock_reset/u_lite_buf/X clk tck
TIMING_SDC      ?= constraints/func.sdc

# The simulations take their netlist from this layout (DEF or database)
CHECK_LAYOUT    ?= $(FINAL_DEF)
CHECK_NETLIST   := $(CHECKS)/netlist/$(basename $(notdir $(CHECK_LAYOUT))).v

CHECK_LEFS      := $(call setting,tech_lef) $(call setting,cell_lef) $(call setting,macro_lef)
CHECK_LEF_ARGS  := $(foreach lef,$(CHECK_LEFS),--lef $(lef))
CHECK_LIBERTY   := $(call setting,cell_lib_slow) $(call setting,macro_lib_slow)
CELL_MODELS     := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/*.v)
MACRO_MODELS    := tb/models/sram_fault_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
DESIGN_FILE     ?= design.json
CHECK_RTL       := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))

.PHONY: own-checks own-checks-layout own-checks-sim own-checks-fail own-checks-open-fail \
        check-supply-em check-rail-em check-tap-feed check-clock-ndr check-utilization check-clock-timing check-reset-noise check-router-drc \
        check-dead-cells check-netlist check-scan-shift check-mbist-netlist check-xcheck check-xcheck-rtl check-xcheck-netlist

LAYOUT_CHECKS := check-supply-em check-rail-em check-tap-feed check-clock-ndr check-utilization check-clock-timing check-reset-noise check-router-drc \
                 check-dead-cells check-spares check-revision-pairs
SIM_CHECKS    := check-scan-shift check-mbist-netlist check-xcheck-rtl check-xcheck-netlist check-gating-layout

# Every check runs, whatever the one before gave. The verdict is OPEN, with
# exit 0, when every miss stands on the pending list, and FAIL on a miss that
# is not listed or on a listed key whose check passes.
PENDING ?= signoff/pending

# $(call run_checks,TARGETS,TITLE)
define run_checks
	@folder=$(CHECKS)/verdict/$$(echo '$(2)' | tr 'A-Z ' 'a-z_'); rm -rf $$folder; mkdir -p $$folder; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory $$check 2>&1 | tee $$folder/$$check.log; \
	    echo "$$check $${PIPESTATUS[0]} $$folder/$$check.log" >> $$folder/status.txt; \
	done; \
	$(CHECK_PYTHON) scripts/pending_checks.py --status $$folder/status.txt --pending $(PENDING) --title '$(2)'
endef

own-checks:
	$(call run_checks,$(LAYOUT_CHECKS) $(SIM_CHECKS),OWN CHECKS)

own-checks-layout:
	$(call run_checks,$(LAYOUT_CHECKS),LAYOUT CHECKS)

own-checks-sim:
	$(call run_checks,$(SIM_CHECKS),SIMULATION CHECKS)

$(CHECKS) $(CHECKS)/netlist $(CHECKS)/fail:
	mkdir -p $@

# A run passes on its pass line: an $$error prints the fail line instead.
# $(call sim_verdict,LOG,PASS_LINE)
sim_verdict = if grep -q '^$(2)' $(1); then echo "$(notdir $(basename $(1))): pass"; \
	else echo "$(notdir $(basename $(1))): FAIL, see $(1)"; false; fi

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------
check-supply-em: | $(CHECKS)
	$(CHECK_PYTHON) scripts/supply_em.py $(foreach item,$(IR_CURRENTS),--current $(item)) \
	    $(CHECK_LEF_ARGS) --def $(FINAL_DEF) --config $(CHECK_CONFIG) --power $(INSTANCE_POWER) \
	    | tee $(CHECKS)/supply_em.log

# Sign-off takes each instance's power at the typical corner, 1.2 V
POWER_VOLTS     ?= 1.2
RAIL_EM_OPTIONS ?=

check-rail-em: | $(CHECKS)
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(CHECK_PYTHON) scripts/rail_em.py $(CHECK_LEF_ARGS) \
	    --def $(FINAL_DEF) --power $(INSTANCE_POWER) --config $(CHECK_CONFIG) --ir $(IR_FOLDER) \
	    --volts $(POWER_VOLTS) $(RAIL_EM_OPTIONS) | tee $(CHECKS)/rail_em.log

check-tap-feed: | $(CHECKS)
	$(CHECK_PYTHON) scripts/tap_feed.py --def $(FINAL_DEF) $(CHECK_LEF_ARGS) \
	    --config $(CHECK_CONFIG) | tee $(CHECKS)/tap_feed.log

check-clock-ndr: | $(CHECKS)
	$(CHECK_PYTHON) scripts/clock_ndr.py --def $(FINAL_DEF) $(CHECK_LEF_ARGS) \
	    $(foreach root,$(CLOCK_ROOTS),--root $(root)) | tee $(CHECKS)/clock_ndr.log

check-utilization: | $(CHECKS)
	$(CHECK_PYTHON) scripts/utilization.py $(CHECK_LEF_ARGS) --start $(START_DEF) \
	    $(if $(wildcard $(FINAL_DEF)),--end $(FINAL_DEF)) | tee $(CHECKS)/utilization.log
	@test -f $(FINAL_DEF) || { echo "utilization: FAIL no final DEF $(FINAL_DEF)"; exit 1; }

check-clock-timing: | $(CHECKS)
	rm -f $(CHECKS)/clock_arrivals.txt
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF="$(FINAL_SPEF)" CHECK_SDC=$(TIMING_SDC) CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	    CHECK_REPORT=$(CHECKS)/clock_arrivals.txt \
	    $(call check_layout,scripts/clock_timing.tcl) > $(CHECKS)/clock_timing_session.log 2>&1 \
	    || { echo "clock_timing: FAIL the timing session stopped, see $(CHECKS)/clock_timing_session.log"; exit 1; }
	$(CHECK_PYTHON) scripts/clock_timing.py --arrivals $(CHECKS)/clock_arrivals.txt \
	    --layout $(FINAL_DEF) | tee $(CHECKS)/clock_timing.log

# Peak crosstalk on nets into set and reset pins, as a share of the supply
RESET_NOISE_LIMIT        ?= 0.30
RESET_NOISE_PORT_DRIVER  ?= sg13g2_buf_4

check-reset-noise: | $(CHECKS)
	$(CHECK_PYTHON) scripts/reset_noise.py --def $(FINAL_DEF) --spef "$(FINAL_SPEF)" \
	    $(foreach lib,$(CHECK_LIBERTY),--liberty $(lib)) --port-driver $(RESET_NOISE_PORT_DRIVER) \
	    --limit $(RESET_NOISE_LIMIT) --report $(CHECKS)/reset_noise.txt | tee $(CHECKS)/reset_noise.log

# The router's own DRC of the final database, every marker sorted by cause
ROUTER_STAGE ?= 6_final

check-router-drc: | $(CHECKS)
	test -f $(FLOW)/$(ROUTER_STAGE).odb || { echo "router_violations: FAIL no database $(FLOW)/$(ROUTER_STAGE).odb"; exit 1; }
	CHECK_STAGE=$(ROUTER_STAGE) $(call layout,flow/router_check.tcl) > $(CHECKS)/router_drc.log 2>&1 \
	    || { echo "router_violations: FAIL the check stopped, see $(CHECKS)/router_drc.log"; exit 1; }
	$(CHECK_PYTHON) scripts/router_violations.py --report $(FLOW)/reports/$(ROUTER_STAGE).drc.rpt \
	    | tee $(CHECKS)/router_violations.log

# ------------------------------------------------------------------------------
# Netlist of the layout
# ------------------------------------------------------------------------------
# The layout is never a prerequisite here: a make rule on it would rebuild the
# flow. The netlist is written afresh for every run instead, which takes seconds.
check-netlist: | $(CHECKS)/netlist
	@test -f $(CHECK_LAYOUT) || { echo "netlist: FAIL no layout $(CHECK_LAYOUT)"; exit 1; }
	rm -f $(CHECK_NETLIST)
	CHECK_LAYOUT_IN=$(CHECK_LAYOUT) CHECK_NETLIST_OUT=$(CHECK_NETLIST) \
	    $(call check_layout,scripts/write_netlist.tcl) > $(CHECKS)/netlist/write_netlist.log 2>&1 \
	    || { echo "netlist: FAIL no netlist from $(CHECK_LAYOUT), see $(CHECKS)/netlist/write_netlist.log"; exit 1; }
	@echo "netlist $(CHECK_NETLIST), written from $(CHECK_LAYOUT)"

# ------------------------------------------------------------------------------
# Cells that reach no register, macro or output port
# ------------------------------------------------------------------------------
# A metal fix lists the spares that it uses and the cells that it retires,
# a line each as "used NAME" or "retired NAME", and FIX_LIST names that file.
# Without it every spare must be unused and no cell is retired.
FIX_LIST ?=

check-dead-cells: check-netlist
	$(CHECK_PYTHON) scripts/dead_cells.py --netlist $(CHECK_NETLIST) $(foreach lib,$(CHECK_LIBERTY),--liberty $(lib)) \
	    $(if $(FIX_LIST),--fixes $(FIX_LIST)) --clock $(call setting,spare_clock_net) \
	    --list $(CHECKS)/dead_cells.txt | tee $(CHECKS)/dead_cells.log

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
check-scan-shift: check-netlist
	mkdir -p $(CHECKS)/scan
	$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(CHECK_NETLIST) --settings flow/settings.tcl --out $(CHECKS)/scan/chains.hex \
	    $(if $(FIX_LIST),--fixes $(FIX_LIST)) | tee $(CHECKS)/scan/chains.log
	printf '%s\n' $(CHECK_SIM_NETLIST_OPTIONS) $(CELL_MODELS) tb/shift/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
	    $(CHECK_NETLIST) tb/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	$(call check_sim,$(CHECKS)/scan/files.f,scan_shift_tb,+chains=$(CHECKS)/scan/chains.hex) \
	    > $(CHECKS)/scan/scan_shift.log 2>&1 || true
	grep '^chain\|SCAN SHIFT' $(CHECKS)/scan/scan_shift.log || true
	@$(call sim_verdict,$(CHECKS)/scan/scan_shift.log,SCAN SHIFT PASS)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Grid, count and area of the spares, the starting utilization with and
# without them, their reach from the registers and the power of their clock
# pins. The power comes from sign-off's power by instance where it exists,
# and otherwise from the typical Liberty at the clock's activity in sign-off.
SPARE_DEF      ?= $(FINAL_DEF)
SPARE_POWER    ?= $(wildcard $(INSTANCE_POWER))
SPARE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
SPARE_LIBERTY  ?= $(subst slow_1p08V_125C,typ_1p20V_25C,$(CELL_LIB_SLOW))

.PHONY: check-spares spare-report-fail

check-spares: | $(CHECKS)
	$(CHECK_PYTHON) scripts/spare_report.py --def $(SPARE_DEF) --start $(START_DEF) $(CHECK_LEF_ARGS) \
	    --liberty $(SPARE_LIBERTY) --clock $(call setting,spare_clock_net) --volts $(POWER_VOLTS) \
	    $(if $(SPARE_POWER),--power $(SPARE_POWER),--activity $(SPARE_ACTIVITY)) | tee $(CHECKS)/spare_report.txt

# The small layout must pass, and each patch of it must apply and then fail
SPARE_CASES  = $(CASES)/spare_report
SPARE_BAD    = $(sort $(basename $(notdir $(wildcard $(SPARE_CASES)/*.patch))))

# $(call spare_report_case,FOLDER)
spare_report_case = $(CHECK_PYTHON) scripts/spare_report.py --def $(1)/placed.def --start $(1)/start.def \
	$(CHECK_LEF_ARGS) --liberty $(SPARE_LIBERTY) --activity $(1)/activity.tcl

# $(call spare_report_bad,CASE)
define spare_report_bad
	rm -rf $(CHECKS)/fail/spare_report/$(1) && mkdir -p $(CHECKS)/fail/spare_report/$(1)
	cp $(SPARE_CASES)/*.def $(SPARE_CASES)/activity.tcl $(CHECKS)/fail/spare_report/$(1)
	patch -d $(CHECKS)/fail/spare_report/$(1) -p1 --fuzz=0 --quiet < $(SPARE_CASES)/$(1).patch
	$(call expect_failure,spare_report_$(1),$(call spare_report_case,$(CHECKS)/fail/spare_report/$(1)))

endef

spare-report-fail: | $(CHECKS)/fail
	$(call spare_report_case,$(SPARE_CASES)) > $(CHECKS)/fail/spare_report_small.log 2>&1 \
	    || { cat $(CHECKS)/fail/spare_report_small.log; echo "spare_report: FAIL on the small layout"; exit 1; }
	$(foreach case,$(SPARE_BAD),$(call spare_report_bad,$(case)))

# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------
# Each bit's two ties abut and are fixed, and the tie in use drives its read
# gate alone, so that a metal fix can flip one bit beside its pair
.PHONY: check-revision-pairs revision-pairs-fail

check-revision-pairs: | $(CHECKS)
	$(CHECK_PYTHON) scripts/revision_pairs.py --def $(FINAL_DEF) $(CHECK_LEF_ARGS) | tee $(CHECKS)/revision_pairs.log

REVISION_CASES = $(CASES)/revision_pairs

# $(call revision_pairs_bad,CASE)
define revision_pairs_bad
	rm -rf $(CHECKS)/fail/revision_pairs/$(1) && mkdir -p $(CHECKS)/fail/revision_pairs/$(1)
	cp $(REVISION_CASES)/good.def $(CHECKS)/fail/revision_pairs/$(1)
	patch -d $(CHECKS)/fail/revision_pairs/$(1) -p1 --fuzz=0 --quiet < $(REVISION_CASES)/$(1).patch
	$(call expect_failure,revision_pairs_$(1),$(CHECK_PYTHON) scripts/revision_pairs.py \
	    --def $(CHECKS)/fail/revision_pairs/$(1)/good.def $(CHECK_LEF_ARGS))

endef

revision-pairs-fail: | $(CHECKS)/fail
	$(CHECK_PYTHON) scripts/revision_pairs.py --def $(REVISION_CASES)/good.def $(CHECK_LEF_ARGS) \
	    > $(CHECKS)/fail/revision_pairs_good.log 2>&1 \
	    || { cat $(CHECKS)/fail/revision_pairs_good.log; echo "revision_pairs: FAIL on the small layout"; exit 1; }
	$(foreach case,$(sort $(basename $(notdir $(wildcard $(REVISION_CASES)/*.patch)))),$(call revision_pairs_bad,$(case)))
	$(call expect_failure,revision_pairs_missing,$(CHECK_PYTHON) scripts/revision_pairs.py \
	    --def $(REVISION_CASES)/missing.def $(CHECK_LEF_ARGS))

# ------------------------------------------------------------------------------
# MBIST with one stuck-at bit
# ------------------------------------------------------------------------------
MBIST_FAULT ?= +fault_macro=3 +fault_address=167 +fault_bit=21 +fault_value=0

check-mbist-netlist: check-netlist
	mkdir -p $(CHECKS)/mbist
	printf '%s\n' $(CHECK_SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODELS) tb/leros_ime_tb_pkg.sv \
	    tb/tap_driver.sv $(CHECK_NETLIST) tb/mbist_netlist_tb.sv > $(CHECKS)/mbist/files.f
	$(call check_sim,$(CHECKS)/mbist/files.f,mbist_netlist_tb,$(MBIST_FAULT)) > $(CHECKS)/mbist/mbist.log 2>&1 || true
	grep '^fault\|^MBIST\|^macro' $(CHECKS)/mbist/mbist.log || true
	@$(call sim_verdict,$(CHECKS)/mbist/mbist.log,MBIST CHECK PASS)

# ------------------------------------------------------------------------------
# Control outputs known after reset, RTL and netlist
# ------------------------------------------------------------------------------
RESET_ORDERS := core_first lite_first

check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl: | $(CHECKS)
	mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(CHECK_SIM_OPTIONS) $(CHECK_RTL) $(wildcard tb/cells/*.sv) $(MACRO_MODELS) \
	    tb/xcheck_tb.sv > $(CHECKS)/xcheck/rtl.f
	$(foreach order,$(RESET_ORDERS),$(call check_sim,$(CHECKS)/xcheck/rtl.f,xcheck_tb,+order=$(order)) \
	    > $(CHECKS)/xcheck/rtl_$(order).log 2>&1 || true;)
	grep -h 'unknown\|XCHECK' $(foreach order,$(RESET_ORDERS),$(CHECKS)/xcheck/rtl_$(order).log) || true
	@failed=0; $(foreach order,$(RESET_ORDERS),$(call sim_verdict,$(CHECKS)/xcheck/rtl_$(order).log,XCHECK PASS) \
	    || failed=1;) exit $$failed

check-xcheck-netlist: check-netlist
	mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(CHECK_SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) \
	    tb/xcheck_tb.sv > $(CHECKS)/xcheck/netlist.f
	$(foreach order,$(RESET_ORDERS),$(call check_sim,$(CHECKS)/xcheck/netlist.f,xcheck_tb,+order=$(order)) \
	    > $(CHECKS)/xcheck/netlist_$(order).log 2>&1 || true;)
	grep -h 'unknown\|XCHECK' $(foreach order,$(RESET_ORDERS),$(CHECKS)/xcheck/netlist_$(order).log) || true
	@failed=0; $(foreach order,$(RESET_ORDERS),$(call sim_verdict,$(CHECKS)/xcheck/netlist_$(order).log,XCHECK PASS) \
	    || failed=1;) exit $$failed

# ------------------------------------------------------------------------------
# Every check on its bad input, each of which must fail
# ------------------------------------------------------------------------------
CASES := tests/cases

# $(call expect_failure,NAME,COMMAND)
define expect_failure
	@if ( $(2) ) > $(CHECKS)/fail/$(1).log 2>&1; then \
	    echo "$(1): PASSED on its bad input, see $(CHECKS)/fail/$(1).log"; exit 1; \
	else \
	    echo "$(1): fails as it must: $$(grep -m 1 'FAIL\|ERROR' $(CHECKS)/fail/$(1).log)"; \
	fi
endef

# The trial fix with its list must pass. Each patch in tests/cases/dead_cells/
# changes its netlist or list, must apply, and must then fail.
DEAD_CASES := $(CASES)/dead_cells
DEAD_BAD   := $(sort $(basename $(notdir $(wildcard $(DEAD_CASES)/*.patch))))

# $(call dead_cells_trial,FOLDER)
dead_cells_trial = $(CHECK_PYTHON) scripts/dead_cells.py --netlist $(1)/eco_trial.v --fixes $(1)/eco_trial.fixes \
	--liberty $(CELL_LIB_SLOW)

# $(call dead_cells_bad,CASE)
define dead_cells_bad
	rm -rf $(CHECKS)/fail/dead_cells/$(1) && mkdir -p $(CHECKS)/fail/dead_cells/$(1)
	cp $(DEAD_CASES)/eco_trial.v $(DEAD_CASES)/eco_trial.fixes $(CHECKS)/fail/dead_cells/$(1)
	patch -d $(CHECKS)/fail/dead_cells/$(1) -p1 --fuzz=0 --quiet < $(DEAD_CASES)/$(1).patch
	$(call expect_failure,dead_cells_$(1),$(call dead_cells_trial,$(CHECKS)/fail/dead_cells/$(1)))

endef

own-checks-fail: | $(CHECKS)/fail
	$(call expect_failure,supply_em_over_limit,$(CHECK_PYTHON) scripts/supply_em.py \
	    --current VDD=$(CASES)/supply_em/over_limit/VDD.current.csv $(CHECK_LEF_ARGS) --def $(CASES)/supply_em/block.def)
	$(call expect_failure,supply_em_unparsed,$(CHECK_PYTHON) scripts/supply_em.py \
	    --current VDD=$(CASES)/supply_em/unparsed/VDD.current.csv $(CHECK_LEF_ARGS) --def $(CASES)/supply_em/block.def)
	$(call expect_failure,supply_em_rail_bound,$(CHECK_PYTHON) scripts/supply_em.py \
	    --current VDD=$(CASES)/supply_em/rail_lateral/VDD.current.csv $(CHECK_LEF_ARGS) \
	    --def $(CASES)/supply_em/rail_lateral/rail.def --power $(CASES)/supply_em/rail_lateral/instances.tsv)
	$(call expect_failure,rail_em_unfed_strap,$(CHECK_PYTHON) scripts/rail_em.py $(CHECK_LEF_ARGS) --net VDD \
	    --def $(CASES)/rail_em/unfed_strap.def --power $(CASES)/rail_em/unfed_strap.tsv --config $(CASES)/rail_em/taps.toml)
	$(call expect_failure,rail_em_off_rail,$(CHECK_PYTHON) scripts/rail_em.py $(CHECK_LEF_ARGS) --net VDD \
	    --def $(CASES)/rail_em/off_rail.def --power $(CASES)/rail_em/off_rail.tsv --config $(CASES)/rail_em/taps.toml)
	$(call expect_failure,tap_feed,$(CHECK_PYTHON) scripts/tap_feed.py --def $(CASES)/tap_feed/block.def \
	    $(CHECK_LEF_ARGS) --config $(CASES)/tap_feed/five_taps.toml --net VDD)
	$(call expect_failure,clock_ndr,$(CHECK_PYTHON) scripts/clock_ndr.py --def $(CASES)/clock_ndr/leaf_rule.def \
	    $(CHECK_LEF_ARGS) --root clk)
	$(call expect_failure,clock_ndr_spacing,$(CHECK_PYTHON) scripts/clock_ndr.py \
	    --def $(CASES)/clock_ndr/single_spacing.def $(CHECK_LEF_ARGS) --root clk)
	$(call expect_failure,clock_ndr_table_spacing,$(CHECK_PYTHON) scripts/clock_ndr.py \
	    --def $(CASES)/clock_ndr/table_spacing.def $(CHECK_LEF_ARGS) --root clk)
	$(call expect_failure,clock_ndr_pin_reach,$(CHECK_PYTHON) scripts/clock_ndr.py \
	    --def $(CASES)/clock_ndr/pin_reach.def $(CHECK_LEF_ARGS) --root clk)
	$(call expect_failure,clock_ndr_pin_spacing,$(CHECK_PYTHON) scripts/clock_ndr.py \
	    --def $(CASES)/clock_ndr/pin_spacing.def $(CHECK_LEF_ARGS) --root clk)
	$(call expect_failure,clock_ndr_single_cut,$(CHECK_PYTHON) scripts/clock_ndr.py \
	    --def $(CASES)/clock_ndr/single_cut.def $(CHECK_LEF_ARGS) --root clk)
	$(call expect_failure,utilization,$(CHECK_PYTHON) scripts/utilization.py $(CHECK_LEF_ARGS) \
	    --start $(CASES)/utilization/no_rows.def)
	$(call expect_failure,utilization_over_target,$(CHECK_PYTHON) scripts/utilization.py $(CHECK_LEF_ARGS) \
	    --start $(CASES)/utilization/over_target.def)
	$(call expect_failure,utilization_repair_cells,$(CHECK_PYTHON) scripts/utilization.py $(CHECK_LEF_ARGS) \
	    --start $(CASES)/utilization/repair_cells.def)
	$(call expect_failure,clock_timing,$(CHECK_PYTHON) scripts/clock_timing.py \
	    --arrivals $(CASES)/clock_timing/unfinished.txt)
	$(call expect_failure,reset_noise_over_limit,$(CHECK_PYTHON) scripts/reset_noise.py \
	    --def $(CASES)/reset_noise/block.def --spef $(CASES)/reset_noise/over_limit.spef \
	    --liberty $(CELL_LIB_SLOW) --limit $(RESET_NOISE_LIMIT))
	$(call expect_failure,reset_noise_unmeasured,$(CHECK_PYTHON) scripts/reset_noise.py \
	    --def $(CASES)/reset_noise/block.def --spef $(CASES)/reset_noise/no_parasitics.spef \
	    --liberty $(CELL_LIB_SLOW) --limit $(RESET_NOISE_LIMIT))
	$(call expect_failure,router_violations,$(CHECK_PYTHON) scripts/router_violations.py \
	    --report $(CASES)/router_violations/signal_short.rpt --keepouts $(CASES)/router_violations/keepouts.txt)
	$(call expect_failure,dead_cells,$(CHECK_PYTHON) scripts/dead_cells.py \
	    --netlist $(CASES)/dead_cells/unloaded_gates.v --liberty $(CELL_LIB_SLOW))
	$(call dead_cells_trial,$(DEAD_CASES)) > $(CHECKS)/fail/dead_cells_trial.log 2>&1 \
	    || { cat $(CHECKS)/fail/dead_cells_trial.log; echo "dead_cells: FAIL on the trial fix with its list"; exit 1; }
	$(foreach case,$(DEAD_BAD),$(call dead_cells_bad,$(case)))
	$(call expect_failure,scan_chains,$(CHECK_PYTHON) scripts/scan_chains.py \
	    --netlist $(CASES)/scan_chains/broken_chain.v --settings flow/settings.tcl)
	$(call expect_failure,scan_chains_late_end,$(CHECK_PYTHON) scripts/scan_chains.py \
	    --netlist $(CASES)/scan_chains/late_end.v --settings flow/settings.tcl)
	@# Spares and a listed retired flop on no chain pass, a functional flop there fails
	rm -rf $(CHECKS)/fail/scan_chains && mkdir -p $(CHECKS)/fail/scan_chains
	cp $(CASES)/scan_chains/spare_off_chain.v $(CASES)/scan_chains/spare_off_chain.fixes $(CHECKS)/fail/scan_chains
	$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(CHECKS)/fail/scan_chains/spare_off_chain.v --settings flow/settings.tcl \
	    --fixes $(CHECKS)/fail/scan_chains/spare_off_chain.fixes --out $(CHECKS)/fail/scan_chains/chains.hex \
	    > $(CHECKS)/fail/scan_chains_spares.log 2>&1 \
	    || { cat $(CHECKS)/fail/scan_chains_spares.log; echo "scan_chains: FAIL on spares off the chains"; exit 1; }
	test -s $(CHECKS)/fail/scan_chains/chains.hex || { echo "scan_chains: FAIL no chain table beside the spares"; exit 1; }
	patch -d $(CHECKS)/fail/scan_chains -p1 --fuzz=0 --quiet < $(CASES)/scan_chains/functional_off_chain.patch
	$(call expect_failure,scan_chains_functional_off_chain,$(CHECK_PYTHON) scripts/scan_chains.py \
	    --netlist $(CHECKS)/fail/scan_chains/spare_off_chain.v --settings flow/settings.tcl \
	    --fixes $(CHECKS)/fail/scan_chains/spare_off_chain.fixes)
	mkdir -p $(CHECKS)/fail/scan
	$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(CASES)/scan_shift_tb/scan_enable_cut.v --settings flow/settings.tcl \
	    --out $(CHECKS)/fail/scan/chains.hex > $(CHECKS)/fail/scan/chains.log
	printf '%s\n' $(CHECK_SIM_NETLIST_OPTIONS) $(CELL_MODELS) tb/shift/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
	    $(CASES)/scan_shift_tb/scan_enable_cut.v tb/scan_shift_tb.sv > $(CHECKS)/fail/scan/files.f
	$(call expect_failure,scan_shift_tb,$(call check_sim,$(CHECKS)/fail/scan/files.f,scan_shift_tb,\
	    +chains=$(CHECKS)/fail/scan/chains.hex))
	@# The MBIST bench takes the RTL here, which is quicker and reads the same status
	printf '%s\n' $(CHECK_SIM_OPTIONS) $(CHECK_RTL) $(wildcard tb/cells/*.sv) $(MACRO_MODELS) tb/leros_ime_tb_pkg.sv \
	    tb/tap_driver.sv tb/mbist_netlist_tb.sv > $(CHECKS)/fail/mbist_rtl.f
	$(call expect_failure,mbist_netlist_tb,$(call check_sim,$(CHECKS)/fail/mbist_rtl.f,mbist_netlist_tb,\
	    $$(cat $(CASES)/mbist_netlist_tb/wrong_macro.args)))
	printf '%s\n' $(CHECK_SIM_OPTIONS) $(CASES)/xcheck_tb/unreset_valid.sv tb/xcheck_tb.sv > $(CHECKS)/fail/xcheck.f
	$(call expect_failure,xcheck_tb,$(call check_sim,$(CHECKS)/fail/xcheck.f,xcheck_tb,+order=core_first))

# ------------------------------------------------------------------------------
# Unit benches on their bad inputs
# ------------------------------------------------------------------------------
# Each patch in tests/cases/BENCH/ is applied to a copy of the sources, and the
# unit bench BENCH must fail there on a line of its own. A patch that does not
# apply, or a run that fails without such a line, fails the target.
UNIT_BAD         := build/unit_bad
UNIT_BAD_PATCHES := $(sort $(foreach run,$(UNIT_RUNS),$(wildcard $(CASES)/$(run)/*.patch)))

.PHONY: unit-bad-inputs

unit-bad-inputs:
	@failed=0; \
	for patch in $(UNIT_BAD_PATCHES); do \
	    bench=$$(basename $$(dirname $$patch)); name=$$bench/$$(basename $$patch .patch); copy=$(UNIT_BAD)/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r design.json rtl tb tests $$copy; \
	    if ! patch -d $$copy -p1 --fuzz=0 --quiet < $$patch; then \
	        echo "$$name: FAIL the patch does not apply"; failed=1; continue; \
	    fi; \
	    sed -i "s#\"rtl/#\"$$copy/rtl/#g" $$copy/design.json; \
	    $(MAKE) --no-print-directory unit-$$bench UNIT_ROOT=$$copy UNIT_DIR=$$copy/unit > $$copy/make.log 2>&1; \
	    status=$$?; \
	    line=$$(grep -v '^- ' $$copy/unit/$$bench.log 2> /dev/null | grep -m 1 'ERROR\|BENCH FAIL'); \
	    if [ $$status -eq 0 ]; then \
	        echo "$$name: FAIL the bench passed on its bad input, see $$copy/unit/$$bench.log"; failed=1; \
	    elif [ -z "$$line" ]; then \
	        echo "$$name: FAIL the bench stopped without a failure line, see $$copy/make.log"; failed=1; \
	    else \
	        echo "$$name: fails as it must: $$line"; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Verdict against the pending list on its bad inputs
# ------------------------------------------------------------------------------
VERDICT_CASES := $(CASES)/pending_checks

# $(call verdict_case,CASE)
verdict_case = $(CHECK_PYTHON) scripts/pending_checks.py --status $(VERDICT_CASES)/$(1)/status.txt \
	--pending $(VERDICT_CASES)/$(1)/pending

# The listed case must end OPEN with exit 0, so that a verdict that always
# fails cannot pass the cases below.
own-checks-open-fail: | $(CHECKS)/fail
	$(call verdict_case,open) > $(CHECKS)/fail/pending_open.log 2>&1 \
	    || { cat $(CHECKS)/fail/pending_open.log; echo "pending_open: FAIL on its listed misses"; exit 1; }
	@tail -n 1 $(CHECKS)/fail/pending_open.log | grep '^OWN CHECKS OPEN' \
	    || { echo "pending_open: FAIL no OPEN verdict, see $(CHECKS)/fail/pending_open.log"; exit 1; }
	$(call expect_failure,pending_unlisted_miss,$(call verdict_case,unlisted_miss))
	$(call expect_failure,pending_stale_row,$(call verdict_case,stale_row))
	$(call expect_failure,pending_stale_item,$(call verdict_case,stale_item))
	$(call expect_failure,pending_no_verdict,$(call verdict_case,no_verdict))

# ------------------------------------------------------------------------------
# Port transfers of the tree against the last release
# ------------------------------------------------------------------------------
# The last release is exported from its commit into build/, never into the tree.
# Both builds take the tree's locked bench with the trace module bound into
# the engine, and each run takes the plusargs of its own release's manifest.
# The comparison with release 2.0 is made with PORT_OLD_RELEASE=2.0
# PORT_OLD_COMMIT=37c3dd6 PORT_OLD_REVISION=2.
PORT_OLD_RELEASE  ?= 2.1
PORT_OLD_COMMIT   ?= 8cfc4c2
PORT_OLD_REVISION ?= 3
PORT_NEW_RELEASE  := 2.2
PORT_NEW_REVISION := 4
PORT_COMPARE      := build/port_compare
PORT_OLD          := $(PORT_COMPARE)/$(PORT_OLD_COMMIT)
PORT_NEW          := $(PORT_COMPARE)/tree
PORT_TIME_LIMIT   ?= 900
PORT_BENCH        := $(SIM_CELLS) $(SIM_BENCH) tb/port_trace.sv

# $(call manifest_list,MANIFEST,KEY,PREFIX): one entry of a manifest, each item prefixed
manifest_list = python3 -c 'import functools, json, sys; \
	items = functools.reduce(lambda entry, key: entry[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
	print("\n".join(sys.argv[3] + item for item in items))' $(1) $(2) '$(3)'

$(PORT_OLD)/src/design.json:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(PORT_OLD_COMMIT) rtl design.json | tar -x -C $(@D)

$(PORT_OLD)/verilator/simv: $(PORT_OLD)/src/design.json $(PORT_BENCH)
	$(call bench_verilate,$(@D),$$($(call manifest_list,$<,files,$(PORT_OLD)/src/)) $(PORT_BENCH))

$(PORT_NEW)/verilator/simv: design.json $(SIM_RTL) $(PORT_BENCH)
	$(call bench_verilate,$(@D),$(SIM_RTL) $(PORT_BENCH))

# $(call port_runs,FOLDER,MANIFEST): every bench run of the manifest, with its trace
define port_runs
	rm -f $(1)/*.trace $(1)/*.log
	$(call manifest_list,$(2),bench.plusargs,) | while read -r plusargs; do \
	    test=$${plusargs%% *}; test=$${test:6}; \
	    timeout $(PORT_TIME_LIMIT) $(1)/verilator/simv $$plusargs +port_trace=$(1)/$$test.trace \
	        > $(1)/$$test.log 2>&1 < /dev/null; \
	    echo "$(notdir $(1)) $$test exit $$?"; \
	done
	touch $(1)/runs.done
endef

$(PORT_OLD)/runs.done: $(PORT_OLD)/verilator/simv
	$(call port_runs,$(PORT_OLD),$(PORT_OLD)/src/design.json)

$(PORT_NEW)/runs.done: $(PORT_NEW)/verilator/simv
	$(call port_runs,$(PORT_NEW),design.json)

.PHONY: port-compare port-compare-fail

port-compare:
	$(MAKE) --no-print-directory -j 2 $(PORT_OLD)/runs.done $(PORT_NEW)/runs.done
	$(CHECK_PYTHON) scripts/port_compare.py --old $(PORT_OLD) --new $(PORT_NEW) \
	    --old-name "release $(PORT_OLD_RELEASE)" --old-revision $(PORT_OLD_REVISION) \
	    --new-name "release $(PORT_NEW_RELEASE)" --new-revision $(PORT_NEW_REVISION) \
	    | tee $(PORT_COMPARE)/port_compare_$(PORT_OLD_COMMIT).log

# A trace that differs only in the PARAMS revision must pass. A result moved
# by a cycle, another PARAMS bit, a revision other than the allowed one, a
# revision left unchanged and a missing trace must each fail with a verdict
# line, so that a crash does not count as a failure.
PORT_CASES     := $(CASES)/port_compare
PORT_CASES_2_0 := --old-name "release 2.0" --old-revision 2 --new-name "release 2.1" --new-revision 3

# $(call port_compare_case,NAME,OLD,NEW,OPTIONS): one run that must pass
define port_compare_case
	$(CHECK_PYTHON) scripts/port_compare.py --old $(PORT_CASES)/$(2) --new $(PORT_CASES)/$(3) --runs short $(4) \
	    > $(CHECKS)/fail/$(1).log 2>&1 || { cat $(CHECKS)/fail/$(1).log; echo "$(1): FAIL on the PARAMS read alone"; exit 1; }
	@echo "$(1): passes as it must"
endef

# $(call port_compare_failure,NAME,OLD,NEW,OPTIONS): one run that must fail
define port_compare_failure
	$(call expect_failure,$(1),$(CHECK_PYTHON) scripts/port_compare.py \
	    --old $(PORT_CASES)/$(2) --new $(PORT_CASES)/$(3) --runs short $(4))
	@grep -q '^port_compare: FAIL' $(CHECKS)/fail/$(1).log || { cat $(CHECKS)/fail/$(1).log; echo "$(1): no verdict line"; exit 1; }
endef

port-compare-fail: | $(CHECKS)/fail
	$(call port_compare_case,port_compare_params_only,release_2_1,release_2_2)
	$(call port_compare_failure,port_compare_moved,release_2_1,moved)
	$(call port_compare_failure,port_compare_revision_5,release_2_1,revision_5)
	$(call port_compare_failure,port_compare_revision_unchanged,release_2_1,release_2_1)
	$(call port_compare_failure,port_compare_old_revision_2,release_2_0,release_2_2)
	$(call port_compare_failure,port_compare_missing,release_2_1,missing)
	$(call port_compare_case,port_compare_params_only_2_0,release_2_0,release_2_1,$(PORT_CASES_2_0))
	$(call port_compare_failure,port_compare_params_field_2_0,release_2_0,params_field,$(PORT_CASES_2_0))

# ------------------------------------------------------------------------------
# Clock gate enables held at 0 and at 1
# ------------------------------------------------------------------------------
GATE_MUTANTS    := build/gate_mutants
GATE_TIME_LIMIT ?= 600
GATE_PARALLEL   ?= 1

.PHONY: check-gate-mutants gate-mutants-fail

check-gate-mutants:
	mkdir -p $(GATE_MUTANTS)
	$(CHECK_PYTHON) scripts/gate_mutants.py --out $(GATE_MUTANTS) --jobs $(SIM_JOBS) --parallel $(GATE_PARALLEL) \
	    --time-limit $(GATE_TIME_LIMIT) | tee $(GATE_MUTANTS)/gate_mutants.log

# A gate whose registers nothing reads survives held at 0, which must fail
gate-mutants-fail: | $(CHECKS)/fail
	$(call expect_failure,gate_mutants_spare,$(CHECK_PYTHON) scripts/gate_mutants.py \
	    --classes scripts/gate_classes.toml --classes $(CASES)/gate_mutants/classes.toml --extra-rtl $(CASES)/gate_mutants/spare_gate.sv \
	    --only spare --stuck 0 --tests widths --no-units --out $(CHECKS)/fail/gate_mutants --jobs $(SIM_JOBS))

# ------------------------------------------------------------------------------
# Gated registers and their activity in the peak workload
# ------------------------------------------------------------------------------
GATING          := build/gating
GATING_NETLIST  ?= $(NETLIST)
GATING_UNGATED  ?= doc/ungated_banks.csv
GATING_BENCH    := $(SIM_CELLS) $(SIM_BENCH) tb/gate_activity.sv

$(GATING)/verilator/simv: design.json $(SIM_RTL) $(GATING_BENCH)
	$(call bench_verilate,$(@D),$(SIM_RTL) $(GATING_BENCH))

$(GATING)/gate_activity.txt: $(GATING)/verilator/simv
	rm -f $@
	@$< $(call sim_args,workload) +gate_activity=$@ > $(GATING)/workload.log 2>&1 < /dev/null; \
	status=$$?; \
	$(call bench_verdict,$(GATING)/workload.log,$$status)

.PHONY: check-gating check-gating-layout gating-report-fail

check-gating: $(GATING)/gate_activity.txt
	$(CHECK_PYTHON) scripts/gating_report.py --netlist $(GATING_NETLIST) --activity $< \
	    --ungated $(GATING_UNGATED) | tee $(GATING)/gating_report.txt

# The same report on the netlist of the layout, among the own checks
check-gating-layout: check-netlist $(GATING)/gate_activity.txt
	$(CHECK_PYTHON) scripts/gating_report.py --netlist $(CHECK_NETLIST) --activity $(GATING)/gate_activity.txt \
	    --ungated $(GATING_UNGATED) $(if $(FIX_LIST),--fixes $(FIX_LIST)) | tee $(CHECKS)/gating_report.txt

GATING_CASES := $(CASES)/gating_report

# The small netlist with its table must pass, and each bad input must fail
gating-report-fail: | $(CHECKS)/fail
	$(CHECK_PYTHON) scripts/gating_report.py --netlist $(GATING_CASES)/gated.v --activity $(GATING_CASES)/activity.txt \
	    --ungated $(GATING_CASES)/ungated_banks.csv > $(CHECKS)/fail/gating_report_gated.log 2>&1 \
	    || { cat $(CHECKS)/fail/gating_report_gated.log; echo "gating_report: FAIL on the good small netlist"; exit 1; }
	@# Unused spare gates and flops change no count of the report
	rm -rf $(CHECKS)/fail/gating_report && mkdir -p $(CHECKS)/fail/gating_report
	cp $(GATING_CASES)/gated.v $(CHECKS)/fail/gating_report
	patch -d $(CHECKS)/fail/gating_report -p1 --fuzz=0 --quiet < $(GATING_CASES)/spare_cells.patch
	$(CHECK_PYTHON) scripts/gating_report.py --netlist $(CHECKS)/fail/gating_report/gated.v --activity $(GATING_CASES)/activity.txt \
	    --ungated $(GATING_CASES)/ungated_banks.csv > $(CHECKS)/fail/gating_report_spares.log 2>&1 \
	    || { cat $(CHECKS)/fail/gating_report_spares.log; echo "gating_report: FAIL on the small netlist with spares"; exit 1; }
	test "$$(tail -n 1 $(CHECKS)/fail/gating_report_spares.log)" = "$$(tail -n 1 $(CHECKS)/fail/gating_report_gated.log)" \
	    || { echo "gating_report: FAIL the spares changed the counts: $$(tail -n 1 $(CHECKS)/fail/gating_report_spares.log)"; exit 1; }
	$(call expect_failure,gating_report_unloaded_gate,$(CHECK_PYTHON) scripts/gating_report.py \
	    --netlist $(GATING_CASES)/unloaded_gate.v --activity $(GATING_CASES)/unloaded_activity.txt \
	    --ungated $(GATING_CASES)/ungated_banks.csv)
	$(call expect_failure,gating_report_absent_bank,$(CHECK_PYTHON) scripts/gating_report.py \
	    --netlist $(GATING_CASES)/gated.v --activity $(GATING_CASES)/activity.txt \
	    --ungated $(GATING_CASES)/absent_bank.csv)
	$(call expect_failure,gating_report_no_table,$(CHECK_PYTHON) scripts/gating_report.py \
	    --netlist $(GATING_CASES)/gated.v --activity $(GATING_CASES)/activity.txt \
	    --ungated $(GATING_CASES)/no_such_table.csv)

# ------------------------------------------------------------------------------
# Second bench of the block
# ------------------------------------------------------------------------------
# Its files and runs are those of the [[extra_bench]] table of the sign-off
# configuration. EXTRA_ROOT is the tree, or a patched copy of its sources.
EXTRA_ROOT    ?= .
EXTRA_DIR     ?= build/extra_bench
EXTRA_CONFIG  := signoff/$(DESIGN).toml
EXTRA_RUNS    := gates mbist_each tracker

# $(call extra_list,KEY): one list of the table, an item a line
extra_list = python3 -c 'import sys, tomllib; table = tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]; \
	print("\n".join(table[sys.argv[2]]))' $(EXTRA_CONFIG) $(1)

EXTRA_TOP     := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]["top"])' \
	$(EXTRA_CONFIG))
EXTRA_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(EXTRA_ROOT)/design.json)
EXTRA_SOURCES  = $(addprefix $(EXTRA_ROOT)/,$(EXTRA_RTL) $(shell $(call extra_list,files))) $(SIM_CELLS)

.PHONY: extra-bench extra-bench-fail

# The later --top-module replaces the locked bench's top
$(EXTRA_DIR)/verilator/simv: $(EXTRA_SOURCES) $(EXTRA_CONFIG)
	$(call bench_verilate,$(@D),--top-module $(EXTRA_TOP) $(EXTRA_SOURCES))

extra-bench-%: $(EXTRA_DIR)/verilator/simv
	@$< $$($(call extra_list,plusargs) | grep -m 1 -- '^+test=$* ') > $(EXTRA_DIR)/verilator/$*.log 2>&1 < /dev/null; \
	status=$$?; \
	$(call bench_verdict,$(EXTRA_DIR)/verilator/$*.log,$$status)

extra-bench: $(addprefix extra-bench-,$(EXTRA_RUNS))

# Each patch in tests/cases/extra_bench/RUN/ is applied to a copy of the
# sources, and run RUN of the bench must fail there on a line of its own. A
# patch that does not apply, or a run that stops without such a line, fails
# the target.
EXTRA_BAD         := build/extra_bad
EXTRA_BAD_PATCHES := $(sort $(wildcard $(CASES)/extra_bench/*/*.patch))

extra-bench-fail:
	@failed=0; \
	for patch in $(EXTRA_BAD_PATCHES); do \
	    run=$$(basename $$(dirname $$patch)); name=$$run/$$(basename $$patch .patch); copy=$(EXTRA_BAD)/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r design.json rtl tb tests $$copy; \
	    if ! patch -d $$copy -p1 --fuzz=0 --quiet < $$patch; then \
	        echo "$$name: FAIL the patch does not apply"; failed=1; continue; \
	    fi; \
	    $(MAKE) --no-print-directory extra-bench-$$run EXTRA_ROOT=$$copy EXTRA_DIR=$$copy/bench > $$copy/make.log 2>&1; \
	    status=$$?; \
	    line=$$(grep -v '^- ' $$copy/bench/verilator/$$run.log 2> /dev/null | grep -m 1 'BENCH FAIL\|%Error'); \
	    if [ $$status -eq 0 ]; then \
	        echo "$$name: FAIL the bench passed on its bad input, see $$copy/bench/verilator/$$run.log"; failed=1; \
	    elif [ -z "$$line" ]; then \
	        echo "$$name: FAIL the bench stopped without a failure line, see $$copy/make.log"; failed=1; \
	    else \
	        echo "$$name: fails as it must: $$line"; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Locked bench from random start states of the engine
# ------------------------------------------------------------------------------
# Every bench run of design.json runs at each start seed, with the engine's
# registers at random values until its reset acts. Each run writes its log,
# exit status and the simulator's reports, and the verdict reads all three.
# RANDOM_START_ROOT is the tree, or a patched copy of its sources.
RANDOM_START_ROOT  ?= .
RANDOM_START_DIR   ?= build/random_start
RANDOM_START_SEEDS ?= $(shell seq 1 40)
RANDOM_START_RUNS  ?= $(SIM_TESTS)

random_start_seeds  = $(or $(SEEDS),$(RANDOM_START_SEEDS))
RANDOM_START_RTL    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(RANDOM_START_ROOT)/design.json)
RANDOM_START_FILES  = $(addprefix $(RANDOM_START_ROOT)/,$(RANDOM_START_RTL) $(SIM_CELLS) $(SIM_BENCH) \
	tb/random_start_monitor.sv)
RANDOM_START_STATUS = $(foreach seed,$(random_start_seeds),$(foreach run,$(RANDOM_START_RUNS), \
	$(RANDOM_START_DIR)/seed_$(seed)/$(run).status))

.PHONY: random-start random-start-fail

$(RANDOM_START_DIR)/files.f:
	mkdir -p $(@D)
	printf '%s\n' $(CHECK_SIM_OPTIONS) $(RANDOM_START_FILES) > $@

# The stem is SEED/RUN
$(RANDOM_START_DIR)/seed_%.status: $(RANDOM_START_DIR)/files.f
	@mkdir -p $(@D)
	@$(call random_start_sim,$<,$(firstword $(subst /, ,$*)),$(call sim_args,$(notdir $*)),$(basename $@).log); \
	echo $$? > $@.part
	@$(call sim_reports,$(basename $@).log) > $(basename $@).fired
	@mv $@.part $@

random-start:
	rm -rf $(RANDOM_START_DIR)
	$(MAKE) --no-print-directory -j $(RANDOM_START_PARALLEL) $(RANDOM_START_STATUS)
	$(CHECK_PYTHON) scripts/random_start.py --folder $(RANDOM_START_DIR) --seeds $(random_start_seeds) \
	    --runs $(RANDOM_START_RUNS) | tee $(RANDOM_START_DIR)/random_start.log

# Each patch in tests/cases/random_start/ is applied to a copy of the sources,
# and a run must fail there after the core reset acts. Failures before it, as
# the tree has them, do not count.
RANDOM_START_BAD       := build/random_start_bad
RANDOM_START_PATCHES   := $(sort $(wildcard $(CASES)/random_start/*.patch))
RANDOM_START_BAD_SEEDS ?= 1 2 3 4
RANDOM_START_BAD_RUNS  ?= workload

random-start-fail:
	@test -n "$(RANDOM_START_PATCHES)" || { echo "random_start: FAIL no bad input in $(CASES)/random_start"; exit 1; }
	@failed=0; \
	for patch in $(RANDOM_START_PATCHES); do \
	    name=$$(basename $$patch .patch); copy=$(RANDOM_START_BAD)/$$name; \
	    rm -rf $$copy && mkdir -p $$copy/src && cp -r design.json rtl tb $$copy/src; \
	    if ! patch -d $$copy/src -p1 --fuzz=0 --quiet < $$patch; then \
	        echo "$$name: FAIL the patch does not apply"; failed=1; continue; \
	    fi; \
	    $(MAKE) --no-print-directory random-start RANDOM_START_ROOT=$$copy/src RANDOM_START_DIR=$$copy/runs \
	        SEEDS="$(RANDOM_START_BAD_SEEDS)" RANDOM_START_RUNS="$(RANDOM_START_BAD_RUNS)" > $$copy/make.log 2>&1; \
	    status=$$?; \
	    line=$$(grep -m 1 '^after ' $$copy/runs/random_start.log 2> /dev/null); \
	    if [ $$status -eq 0 ]; then \
	        echo "$$name: FAIL the runs passed on the bad input, see $$copy/runs/random_start.log"; failed=1; \
	    elif [ -z "$$line" ]; then \
	        echo "$$name: FAIL no run failed after the core reset acts, see $$copy/make.log"; failed=1; \
	    else \
	        echo "$$name: fails as it must: $$line"; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Port slack by budget row
# ------------------------------------------------------------------------------
# Every port of every budget row, timed in each mode and corner on sign-off's
# export of the layout and its parasitics, with the constraints of
# PORT_SLACK_ROOT. The flow folder must hold the DEF that sign-off judged.
PORT_SLACK_FLOW       ?= $(FLOW)
PORT_SLACK_SIGNOFF    ?= $(SIGNOFF_OUT)
PORT_SLACK_ROOT       ?= .
PORT_SLACK_NAME       ?= $(notdir $(PORT_SLACK_SIGNOFF))
PORT_SLACK_DIR        ?= build/port_slack/$(PORT_SLACK_NAME)
PORT_SLACK_JOBS       ?= 4
PORT_SLACK_TIME_LIMIT ?= 1800
PORT_SLACK_MODES      := func mbist shift
PORT_SLACK_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PORT_SLACK_SESSIONS   := $(foreach mode,$(PORT_SLACK_MODES),$(foreach corner,$(PORT_SLACK_CORNERS),\
                         $(PORT_SLACK_DIR)/$(mode)_$(corner).tsv))

port_slack_mode   = $(firstword $(subst _, ,$(1)))
port_slack_corner = $(patsubst $(call port_slack_mode,$(1))_%,%,$(1))

# $(call port_slack_session,MODE_CORNER,SIGNOFF,ROOT,TABLE)
port_slack_session = PORT_SLACK_MODE=$(call port_slack_mode,$(strip $(1))) PORT_SLACK_CORNER=$(call port_slack_corner,$(strip $(1))) \
	PORT_SLACK_SIGNOFF=$(strip $(2)) PORT_SLACK_ROOT=$(strip $(3)) PORT_SLACK_OUT=$(strip $(4)) \
	timeout $(PORT_SLACK_TIME_LIMIT) $(call view_timing,scripts/port_slack.tcl)

.PHONY: port-slack port-slack-join port-slack-fail

$(PORT_SLACK_DIR)/%.tsv:
	@$(call port_slack_session,$*,$(PORT_SLACK_SIGNOFF),$(PORT_SLACK_ROOT),$@) > $(@:.tsv=.log) 2>&1 \
	    || { echo "port_slack: FAIL the $* session stopped, see $(@:.tsv=.log)"; exit 1; }
	@tail -n 1 $(@:.tsv=.log)

port-slack:
	rm -rf $(PORT_SLACK_DIR) && mkdir -p $(PORT_SLACK_DIR)
	$(CHECK_PYTHON) scripts/port_slack.py inputs --flow $(PORT_SLACK_FLOW) --signoff $(PORT_SLACK_SIGNOFF)
	$(MAKE) --no-print-directory -j $(PORT_SLACK_JOBS) $(PORT_SLACK_SESSIONS)
	$(CHECK_PYTHON) scripts/port_slack.py table --signoff $(PORT_SLACK_SIGNOFF) --sessions $(PORT_SLACK_DIR) \
	    --out $(PORT_SLACK_DIR)/port_slack.tsv | tee $(PORT_SLACK_DIR)/port_slack.txt

# Releases side by side, as LABEL=NAME pairs of the tables above
PORT_SLACK_RELEASES ?= 2.0=r20 2.1=r48 2.2=r49

port-slack-join:
	$(CHECK_PYTHON) scripts/port_slack.py join $(foreach release,$(PORT_SLACK_RELEASES),\
	    --release $(word 1,$(subst =, ,$(release))) build/port_slack/$(word 2,$(subst =, ,$(release)))/port_slack.tsv) \
	    | tee build/port_slack/releases.txt

# Each bad input must fail: the parasitics of one corner missing, a flow
# folder of another layout, a budget pattern that matches no port, and
# constraints without their derates, which sign-off's own table refutes
PORT_SLACK_CASES := $(CASES)/port_slack
PORT_SLACK_BAD   := $(CHECKS)/fail/port_slack

# A bad input must stop the script on a verdict line of its own, not on
# anything else that went wrong
# $(call port_slack_expect,NAME,COMMAND)
define port_slack_expect
	@if ( $(2) ) > $(CHECKS)/fail/$(1).log 2>&1; then \
	    echo "$(1): PASSED on its bad input, see $(CHECKS)/fail/$(1).log"; exit 1; \
	elif ! grep -q 'port_slack: FAIL' $(CHECKS)/fail/$(1).log; then \
	    echo "$(1): FAIL stopped without a verdict line, see $(CHECKS)/fail/$(1).log"; exit 1; \
	else \
	    echo "$(1): fails as it must: $$(grep -m 1 -o 'port_slack: FAIL.*' $(CHECKS)/fail/$(1).log)"; \
	fi
endef

port-slack-fail: | $(CHECKS)/fail
	rm -rf $(PORT_SLACK_BAD) && mkdir -p $(PORT_SLACK_BAD)/no_spef/parasitics
	ln -s $(abspath $(PORT_SLACK_SIGNOFF))/{report.json,layout,timing} $(PORT_SLACK_BAD)/no_spef/
	ln -s $(abspath $(PORT_SLACK_SIGNOFF))/parasitics/{typ_1p20V_25C,fast_1p32V_m40C}.spef $(PORT_SLACK_BAD)/no_spef/parasitics/
	$(call port_slack_expect,port_slack_no_spef,$(CHECK_PYTHON) scripts/port_slack.py inputs \
	    --flow $(PORT_SLACK_FLOW) --signoff $(PORT_SLACK_BAD)/no_spef)
	$(call port_slack_expect,port_slack_no_spef_session,$(call port_slack_session,func_slow_1p08V_125C,\
	    $(PORT_SLACK_BAD)/no_spef,.,$(PORT_SLACK_BAD)/no_spef.tsv))
	$(call port_slack_expect,port_slack_other_layout,$(CHECK_PYTHON) scripts/port_slack.py inputs \
	    --flow $(PORT_SLACK_CASES)/other_layout --signoff $(PORT_SLACK_SIGNOFF))
	@for patch in $(sort $(wildcard $(PORT_SLACK_CASES)/*.patch)); do \
	    name=$$(basename $$patch .patch); copy=$(PORT_SLACK_BAD)/$$name; \
	    mkdir -p $$copy/sessions && cp -r constraints $$copy; \
	    patch -d $$copy -p1 --fuzz=0 --quiet < $$patch || { echo "port_slack_$$name: FAIL the patch does not apply"; exit 1; }; \
	done
	$(call port_slack_expect,port_slack_empty_pattern,$(call port_slack_session,func_slow_1p08V_125C,\
	    $(PORT_SLACK_SIGNOFF),$(PORT_SLACK_BAD)/empty_pattern,$(PORT_SLACK_BAD)/empty_pattern/sessions/func_slow_1p08V_125C.tsv))
	$(call port_slack_expect,port_slack_no_derate,$(call port_slack_session,func_slow_1p08V_125C,\
	    $(PORT_SLACK_SIGNOFF),$(PORT_SLACK_BAD)/no_derate,$(PORT_SLACK_BAD)/no_derate/sessions/func_slow_1p08V_125C.tsv) \
	    && $(CHECK_PYTHON) scripts/port_slack.py table --signoff $(PORT_SLACK_SIGNOFF) --modes func --corners slow_1p08V_125C \
	        --sessions $(PORT_SLACK_BAD)/no_derate/sessions --out $(PORT_SLACK_BAD)/no_derate/port_slack.tsv)
