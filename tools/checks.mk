# ------------------------------------------------------------------------------
# checks.mk  Simulator and layout-tool commands of the own checks
# ------------------------------------------------------------------------------

CHECK_SIMULATOR   := poppy
CHECK_LAYOUT_TOOL := laypnr
TOOL_COMMANDS     += $(CHECK_SIMULATOR) $(CHECK_LAYOUT_TOOL)
CHECK_SIM_THREADS ?= 4
CHECK_TIME_LIMIT  ?= 900

# Options at the head of a file list: cell models run without their timing
CHECK_SIM_OPTIONS         := --timescale 1ns/1ps
CHECK_SIM_NETLIST_OPTIONS := --timescale 1ns/1ps -nospecify

# $(call check_sim,FILE_LIST,TOP,PLUSARGS): four-state run from X, exits 1 on $error
check_sim = timeout $(CHECK_TIME_LIMIT) $(CHECK_SIMULATOR) sim -f $(1) --top $(2) --threads $(CHECK_SIM_THREADS) $(3)

# $(call check_layout,SCRIPT): one layout session, reading the script's variables from the environment
check_layout = timeout $(CHECK_TIME_LIMIT) $(CHECK_LAYOUT_TOOL) -exit $(1)
