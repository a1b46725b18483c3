# ============================================================================
# eco.mk : functional ECO of the released top, switch counts
# ============================================================================

# The released RTL, bench and model stay as they are. Patches of this change
# are applied to a copy, which is synthesized and patched into the routed
# database of the released top. The slices are not touched.
ECO_NAME    = switch_counts
ECO_DIR     = eco/$(ECO_NAME)
ECO_BUILD   = build/eco/$(ECO_NAME)
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

# The copy does not exist yet when make reads this, so its files are named
# after those of the released top.
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

ECO_NETLIST = $(ECO_BUILD)/synth/diveq_top.v
ECO_PATCH   = $(ECO_BUILD)/patch.json
ECO_GDS     = $(ECO_BUILD)/diveq_top.gds

# New combinational cells and nets take this prefix.
ECO_PREFIX  = eco_sc

# Scan ports and slice scan inputs are rewired by the layout's scan stitching,
# so the cone comparison leaves them out. Plain flip-flops of the new netlist
# become the scan flip-flops that the layout uses.
ECO_IGNORED = 'port/scan_out*' 'u_slice*/scan_in*' 'u_slice*/ft_scan_up_in*'
ECO_SCAN_MAP = sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2

.PHONY: eco-source eco-synth eco-patch eco-layout eco-gds

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

eco-source: $(ECO_SOURCE)/applied

$(ECO_BUILD)/source.stamp: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py model/diveq/*.py) $(ECO_PATCHES),$(ECO_NAME))

# Each patch must apply exactly, or the copy is not made.
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.stamp
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	find $(ECO_SOURCE)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth.stamp: $(ECO_SOURCE)/applied FORCE
	$(call write_stamp,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LIBS) $(TOP_LEFS),$(ECO_TOP_RTL))

$(ECO_NETLIST): $(ECO_BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,diveq_top,$(ECO_TOP_RTL),$(TOP_SDC),$(@D),$(TOP_LIBS),$(TOP_LEFS)) \
	    > $(ECO_BUILD)/synth.log 2>&1 || { tail -40 $(ECO_BUILD)/synth.log; false; }
	grep -A3 '^cells ' $(ECO_BUILD)/synth.log

# ----------------------------------------------------------------------------
# Cones that changed, against the routed netlist of the released top
# ----------------------------------------------------------------------------

eco-patch: $(ECO_PATCH)

$(ECO_BUILD)/patch.stamp: $(ECO_NETLIST) $(TOP_BUILD)/routed.def FORCE
	$(call write_stamp,$(ECO_NETLIST) $(TOP_BUILD)/routed.v eco/cone_patch.py,$(ECO_PREFIX) $(ECO_IGNORED) $(ECO_SCAN_MAP))

$(ECO_PATCH): $(ECO_BUILD)/patch.stamp
	python3 eco/cone_patch.py --new $(ECO_NETLIST) --layout $(TOP_BUILD)/routed.v \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(addprefix --lef ,$(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(TOP_SLICE_LEF)) \
	    $(addprefix --scan-map ,$(ECO_SCAN_MAP)) $(addprefix --ignore-sink ,$(ECO_IGNORED)) \
	    --prefix $(ECO_PREFIX) --out $@ --tcl $(ECO_BUILD)/patch.tcl > $(ECO_BUILD)/patch.log \
	    || { cat $(ECO_BUILD)/patch.log; false; }
	grep -v '^  ' $(ECO_BUILD)/patch.log

# ----------------------------------------------------------------------------
# Layout patch: place, clock, scan, route and fill
# ----------------------------------------------------------------------------

eco-layout: $(ECO_BUILD)/routed.def

ECO_LAYOUT = TOP_FLOW_DIR=$(TOP_FLOW) ECO_PREFIX=$(ECO_PREFIX) START_ODB=$(TOP_BUILD)/routed.odb START_CHAINS=$(TOP_BUILD)/scan_chains.txt \
             PATCH_TCL=$(ECO_BUILD)/patch.tcl $(subst RESULTS_DIR=$(TOP_BUILD),RESULTS_DIR=$(ECO_BUILD),$(TOP_LAYOUT))

$(ECO_BUILD)/layout.stamp: $(ECO_PATCH) FORCE
	$(call write_stamp,$(ECO_PATCH) $(TOP_BUILD)/routed.def $(TOP_BUILD)/scan_chains.txt eco/layout.tcl \
	    $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl clock_report.tcl hold.tcl) $(TOP_SDC) $(TOP_HOLD_SDC),$(ECO_LAYOUT))

$(ECO_BUILD)/routed.def: $(ECO_BUILD)/layout.stamp
	$(ECO_LAYOUT) eco/layout.tcl > $(ECO_BUILD)/layout.log 2>&1 \
	    || { tail -40 $(ECO_BUILD)/layout.log; false; }
	sed -n '/^==/,$$p' $(ECO_BUILD)/eco_timing.txt | head -40

# ----------------------------------------------------------------------------
# Layout stream, merged with the cells, the FIFOs and the unchanged slice
# ----------------------------------------------------------------------------

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_BUILD)/routed.def $(TOP_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(ECO_BUILD)/routed.def \
	    -rd lefs='$(TECH_LEF) $(TOP_LEFS)' -rd gds='$(TOP_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; false; }
	tail -2 $(ECO_BUILD)/gds.log

# ----------------------------------------------------------------------------
# Bench runs on the patched RTL and the ECO netlists
# ----------------------------------------------------------------------------

# The sign-off bench takes twelve runs. Its configuration of the ECO runs
# switch_counts with eleven runs of release 1.0, and qam as an extra bench for
# coverage and mutants only. This check runs both on the patched RTL and on
# the synthesized and routed netlists of the patched top, with the slice's
# netlists of release 1.0. On the RTL a probe bound into the switch
# controller also checks each count edge, such as a swap in the cycle of a
# clear, which the ports cannot tell apart from the clear acting a cycle
# later.
ECO_BENCH      = $(ECO_BUILD)/bench
ECO_BENCH_RUNS = switch_counts qam
ECO_BENCH_TB   = $(ECO_SOURCE)/tb/diveq_tb.sv

ECO_BENCH_SYNTH = $(ECO_NETLIST) $(SLICE_NETLIST)
ECO_BENCH_FINAL = $(SIGNOFF_OUT)/diveq_top_$(ECO_NAME)/layout/final.v $(SIGNOFF_OUT)/eq_slice_full/layout/final.v

.PHONY: eco-bench

eco-bench: CHECK_DESIGN = designs/diveq_top_$(ECO_NAME).json
eco-bench: eco-source
	@mkdir -p $(ECO_BENCH)
	@$(call require,$(CHECK_MODELS) $(ECO_BENCH_SYNTH) $(ECO_BENCH_FINAL))
	@$(call design_files,$(ECO_BENCH)/design.f)
	@{ printf '%s\n' $(CHECK_MODELS); cat $(ECO_BENCH)/design.f; printf '%s\n' $(ECO_BENCH_TB); } > $(ECO_BENCH)/rtl.f
	@{ cat $(ECO_BENCH)/rtl.f; echo checks/count_probe.sv; } > $(ECO_BENCH)/probe.f
	@printf '%s\n' $(CHECK_MODELS) $(ECO_BENCH_SYNTH) $(ECO_BENCH_TB) > $(ECO_BENCH)/synth.f
	@printf '%s\n' $(CHECK_MODELS) $(ECO_BENCH_FINAL) $(ECO_BENCH_TB) > $(ECO_BENCH)/final.f
	@passed=0; failed=0; \
	for view in probe rtl synth final; do \
	    for run in $(ECO_BENCH_RUNS); do \
	        if [ $$view = probe ] && [ $$run != switch_counts ]; then continue; fi; \
	        log=$(ECO_BENCH)/$${view}_$$run.log; \
	        $(call check_simulate,$(ECO_BENCH)/$$view.f,diveq_tb) +test=$$run > $$log 2>&1; \
	        { $(call bench_passed,$$log,BENCH); } > /dev/null; status=$$?; \
	        if [ $$view = probe ]; then \
	            grep '^COUNT PROBE' $$log; \
	            grep -qx 'COUNT PROBE PASS' $$log || status=1; \
	        fi; \
	        if [ $$status -eq 0 ]; then \
	            passed=$$((passed + 1)); echo "$$run on $$view passed"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run on $$view FAILED"; tail -5 $$log; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
