# ============================================================================
# tools.mk : commands of synthesis, layout, simulation and proof
# ============================================================================

# Thread counts are pinned so that repeated runs give the same layout.
SYNTH_THREADS  = 4
LAYOUT_THREADS = 6

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER,LIBERTY,CELL LEFS)
# The first Liberty file sets the units, so the standard cells come first.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
             SYNTH_LIBS='$(5)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(6)' \
             SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIRS='/opt/signoff' \
             SYNTH_THREADS='$(SYNTH_THREADS)' \
             gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl, and runs the
# OpenROAD-flow-scripts stages and the layout checks in place of openroad.
LAYOUT_EXE = $(shell command -v laypnr)

# $(layout) SCRIPT runs one layout script at the pinned thread count.
layout = $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call reference,TOP,RTL FILES,OUTPUT,LIBERTY) writes the RTL reference,
# and $(call prove,JOB FILE) proves a netlist against it. The prover refuses
# inputs in its working folder, so the job runs one folder above them.
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(4)) -o $(3) $(2)
prove     = eqcheck --config $(1)
