# ============================================================================
# tools.mk : commands of synthesis, layout, simulation and proof
# ============================================================================

# Thread counts are pinned so that repeated runs give the same layout.
SYNTH_THREADS  = 4
LAYOUT_THREADS = 6

# Commands that a run needs on the path
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER,LIBERTY,CELL LEFS)
# The first Liberty file sets the units, so the standard cells come first.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Effort of the mapping: empty for the default, or low, medium, high or max.
SYNTH_EFFORT =

synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
             SYNTH_LIBS='$(5)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(6)' \
             SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIRS='/opt/signoff' \
             SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
             gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl, and runs the
# OpenROAD-flow-scripts stages and the layout checks in place of openroad.
LAYOUT_EXE = $(shell command -v laypnr)

# $(layout) SCRIPT runs one layout script at the pinned thread count.
layout = $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit

# Detailed route of a metal-only patch: antenna violations are cured with
# metal bridges alone, since a diode would be a cell that the patch adds.
ROUTE_METAL_ONLY = -bridge_antennas

# Hooks of the router's own for OpenROAD-flow-scripts, given on its command
# line: the skew bound of the clock tree (CTS_MAX_SKEW). The slice of
# release 1.2 also sets the slew that the leaves aim at (CTS_CLOCK_SLEW).
CTS_HOOK          = tools/cts_skew.tcl
CTS_HOOK_1_2      = tools/cts_slew.tcl
LAYOUT_FLOW_HOOKS = PRE_CTS_TCL=$(PROJECT_ROOT)/$(CTS_HOOK)

# $(handoff_layout) SCRIPT runs a session that writes hand-off views.
HANDOFF_THREADS = 4
handoff_layout  = $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

PROOF_THREADS = 4

# $(call reference,TOP,RTL FILES,OUTPUT,LIBERTY,REMOVED OUTPUTS) writes the
# RTL reference, without the outputs that the netlist lacks, and lists what
# the proof should know of it in OUTPUT.findings.
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(5)) \
            --findings $(3).findings -o $(3) $(2)

# $(call proof_job,TOP,REFERENCE,NETLIST,LIBERTY,CLOCKS,HELD INPUTS,HINTS,SECONDS)
# prints the job of a proof of NETLIST against REFERENCE, and is run in the
# folder that the proof runs in. The prover refuses inputs that lie in that
# folder itself or behind a symbolic link, so they go one folder below a real
# one. HELD INPUTS are NAME=VALUE words, such as scan_en=0.
proof_comma := ,
proof_space := $(subst ,, )
proof_list   = [$(subst $(proof_space),$(proof_comma)$(proof_space),$(patsubst %,'%',$(strip $(1))))]

# With several clocks the rule against pulses on clocks and clears is off,
# so glitches and clock crossings are left to the timing and crossing checks.
# An x of the reference may take any value only where its findings name an
# x, an undriven net or a full or parallel case, since the netlist then holds
# one value where the RTL simulates x.
proof_job = printf '%s\n' \
    'input_paths:' \
    "  - ['$(2)', '$(2).boxes']" \
    "  - ['$(3)', '$(2).boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: $(call proof_list,$(4))" \
    'mode: replace' \
    "golden_x: $$(grep -Eqs '^(x|undriven|full_case|parallel_case) ' $(2).findings && echo dont_care || echo free)" \
    'coarse_cells: true' \
    "clock: $(call proof_list,$(5))" \
    'control_rule: $(if $(word 2,$(5)),off,on)' \
    $(if $(strip $(6)),"constants: {$(subst =,: ,$(subst $(proof_space),$(proof_comma)$(proof_space),$(strip $(6))))}") \
    "hints: $(call proof_list,$(7))" \
    'budget_wall_s: $(8)' \
    'threads: $(PROOF_THREADS)' \
    'report_json: report.json' \
    'log_file: proof.log'

# $(call prove,JOB FILE) runs the proof in the current folder. Only exit 0
# passes, since a fault can also end with no answer (exit 2).
prove = eqcheck --config $(1)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

CHECK_THREADS = 4

# $(call check_simulate,FILE LISTS,TOP) runs a check's bench in four states
# from an unknown start, with the cells' timing paths and checks off.
check_simulate = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
                 --build-threads $(CHECK_THREADS) --seed 1 $(addprefix -f ,$(1)) --top $(2)

# $(call timed_simulate,FILE LIST,TOP) runs a netlist bench with the cells'
# timing paths kept, for delays annotated from SDF.
timed_simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2)

# $(check_layout) SCRIPT runs a layout or timing script of a check.
check_layout = $(LAYOUT_EXE) -threads $(CHECK_THREADS) -no_splash -exit
