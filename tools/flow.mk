# ------------------------------------------------------------------------------
# flow.mk  Synthesis, layout and equivalence tool commands
# ------------------------------------------------------------------------------

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

# Commands that the build needs on the path, checked before a CI run
TOOL_COMMANDS += $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,FILE_LIST,OUT_DIR,SDC,DEFINES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# $(call reference,FILE_LIST,OUT_FILE,DEFINES): the RTL as the golden design
reference = $(SYNTHESIS_TOOL) ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) --lib $(MACRO_LIB_SLOW) \
	$(foreach define,$(3),-D $(define)) --findings $(2).found -o $(2) -f $(1)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Steps of the router that OpenROAD lacks stand in the hook file, which the
# flow's scripts source when this names it.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout,SCRIPT)
layout = $(LAYOUT_TOOL) -exit $(1)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# The layout tool timed the last inverter of the fv_* hold paths 6 ps faster
# than sign-off's timer on the same parasitics, so the timing views and their
# check run in sign-off's own timer instead, and the timing models are
# written from its port paths.
VIEW_TIMER := openroad -no_splash -no_init -threads 1
TOOL_COMMANDS += $(firstword $(VIEW_TIMER))

# $(call view_timing,SCRIPT)
view_timing = $(VIEW_TIMER) -exit $(1)

# ------------------------------------------------------------------------------
# Power estimate
# ------------------------------------------------------------------------------
# On run 48's final database, sign-off's parasitics and the same activity,
# the layout tool gave the registers 24.0 mW where sign-off's timer gives
# 33.7 mW, so the estimate also runs in sign-off's timer, from the DEF.
# $(call power_timing,SCRIPT)
power_timing = $(VIEW_TIMER) -exit $(1)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved folder with its inputs one level below.
EQUIVALENCE_WALL    := 1800
EQUIVALENCE_THREADS := 4

# $(call equivalence_job,FOLDER,GOLDEN,CANDIDATE,STAGES)
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(notdir $(2))', 'in/$(notdir $(2)).boxes']" \
	  "  - ['in/$(notdir $(3))', 'in/$(notdir $(2)).boxes']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: ['$(CELL_LIB_SLOW)', '$(MACRO_LIB_SLOW)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, tck]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/$(notdir $(4))']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "threads: $(EQUIVALENCE_THREADS)" > $(1)/job.yaml
endef

# $(call prove,FOLDER)
prove = cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml
