# =============================================================================
# tools.mk : tool commands for synthesis, layout and equivalence
# =============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# Synthesis of one level: $(call synthesize,LOG); the level comes from the environment
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# The layout tool's own commands and options, behind procs that the layout
# scripts call (sourced by flow/common/setup.tcl)
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# One layout stage: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence of a netlist against the RTL: $(call equivalence,NETLIST,FOLDER,LOG);
# equivalence_job is the command alone, for the tests that run it on bad inputs.
# The environment names the design (see tools/equivalence.sh).
equivalence_job = tools/equivalence.sh
equivalence = $(equivalence_job) $(1) $(2) > $(3) 2>&1

# Four-state simulation of a bench whose file list is given with -f
sim_four_state = $(SIM_TOOL) sim --seed 1 --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# The same for a netlist on the kit's cell models, with their timing off
sim_gate_level = $(sim_four_state) -nospecify

# Static timing of one Tcl script in a session of its own
static_timing = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
