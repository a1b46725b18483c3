# ============================================================================
# spares.mk : release 1.3, spare cells in both levels
# ============================================================================

# Both levels are built from the sources of release 1.2, with its settings,
# and spare cell islands set after global placement.
SPARE_SLICE_BUILD = build/eq_slice_1_3
SPARE_TOP_BUILD   = build/diveq_top_1_3
SPARE_SCRIPTS     = flow/common/spares.tcl flow/common/place_spares.tcl

SPARE_SLICE = $(MAKE) --no-print-directory SLICE_BUILD=$(SPARE_SLICE_BUILD) CTS_HOOK=$(CTS_HOOK_1_2) \
              SYNTH_EFFORT=high SLICE_CONFIG=flow/eq_slice/config_1_3.mk SLICE_RTL='$(REC_SLICE_RTL)' \
              SLICE_SPARE_SCRIPTS='$(SPARE_SCRIPTS) flow/eq_slice/spares.json'

.PHONY: slice-1_3 place-slice-1_3 grt-slice-1_3

place-slice-1_3: recovery-source
	$(SPARE_SLICE) place-eq_slice

grt-slice-1_3: recovery-source
	$(SPARE_SLICE) grt-eq_slice

slice-1_3: recovery-source
	$(SPARE_SLICE) final-eq_slice views-eq_slice

# The top reads the views and the stream of this slice, and keeps the pins
# of the top of release 1.2.
SPARE_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(SPARE_TOP_BUILD) TOP_RTL='$(REC_TOP_RTL)' \
            SLICE_ABSTRACT=$(SPARE_SLICE_BUILD)/abstract TOP_SLICE_GDS=$(SPARE_SLICE_BUILD)/eq_slice.gds \
            TOP_KEEP_PINS=$(REC_TOP_BUILD)/routed.def TOP_SETTINGS=flow/diveq_top/settings_1_3.tcl \
            TOP_SPARE_PLAN=flow/diveq_top/spares.json TOP_SPARE_SCRIPTS='$(SPARE_SCRIPTS) flow/diveq_top/spares.json'

.PHONY: top-1_3

top-1_3: slice-1_3 top-1_2
	$(SPARE_TOP) gds-diveq_top

signoff-files-slice-1_3: slice-1_3
	$(SPARE_SLICE) signoff-files-eq_slice

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

SPARE_SLICE_SIGNOFF = eq_slice_1_3
SPARE_TOP_SIGNOFF   = diveq_top_1_3
SPARE_SLICE_FINAL   = $(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF)/layout/final.v

# The first whole run of release 1.3 records its figures with
# SPARE_SIGNOFF_ARGS=--record, and later runs compare with them.
SPARE_SIGNOFF_ARGS = $(SIGNOFF_ARGS)
SPARE_TOP_FINAL     = $(SIGNOFF_OUT)/$(SPARE_TOP_SIGNOFF)/layout/final.v

.PHONY: signoff-files-slice-1_3 signoff-slice-1_3 signoff-top-1_3 checks-1_3 spare-report spare-report-faults

# The function is proved against the synthesized netlist of release 1.2,
# which the files of the 1.2 slice's sign-off hold.
signoff-slice-1_3: signoff-files-slice-1_3 signoff-files-slice-1_2
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(SPARE_SLICE_SIGNOFF).toml $(SPARE_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF).log

signoff-top-1_3: signoff-slice-1_3 top-1_3
	signoff run signoff/$(SPARE_TOP_SIGNOFF).toml $(SPARE_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(SPARE_TOP_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(SPARE_TOP_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(SPARE_TOP_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(SPARE_TOP_SIGNOFF).log

# The own checks on the top of release 1.3 and its slice: four-state on the
# RTL and the routed netlists, latency, utilization at the start, flat timing
# on the sign-off's parasitics, and scan shift through every chain, the
# spare flip-flops' included.
checks-1_3: recovery-source
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-flat-timing check-scan-shift \
	    CHECK_BUILD=build/checks_1_3 CHECK_DESIGN=designs/$(SPARE_TOP_SIGNOFF).json \
	    SLICE_BUILD=$(SPARE_SLICE_BUILD) TOP_BUILD=$(SPARE_TOP_BUILD) SLICE_ABSTRACT=$(SPARE_SLICE_BUILD)/abstract \
	    XSTATE_SLICE_NETLIST=$(SPARE_SLICE_FINAL) XSTATE_TOP_NETLIST=$(SPARE_TOP_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SPARE_SLICE_FINAL) LATENCY_TOP_NETLIST=$(SPARE_TOP_FINAL) \
	    FLAT_SLICE_NETLIST=$(SPARE_SLICE_FINAL) FLAT_TOP_NETLIST=$(SPARE_TOP_FINAL) \
	    FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF)/parasitics/CORNER.spef \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(SPARE_TOP_SIGNOFF)/parasitics/CORNER.spef \
	    SCAN_SLICE_NETLIST=$(SPARE_SLICE_FINAL) SCAN_TOP_NETLIST=$(SPARE_TOP_FINAL)

# ----------------------------------------------------------------------------
# Spare report
# ----------------------------------------------------------------------------

# The report reads the routed DEF of each level of release 1.3 and lists
# every spare, its ties, clock and chain, and the nearest island of each
# kind by region. It fails on a floating input, a driving output, a spare
# flip-flop off its tree or chain, and a kind short of its count.
SPARE_REPORT     = build/spares
SPARE_LEFS       = $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef \
                   $(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(SPARE_SLICE_BUILD)/abstract/eq_slice.lef
spare_report     = python3 checks/spare_report.py --def $(1) --plan $(2) $(addprefix --lef ,$(SPARE_LEFS)) --out $(3)

spare-report: top-1_3
	@mkdir -p $(SPARE_REPORT)
	$(call spare_report,$(SPARE_SLICE_BUILD)/final.def,flow/eq_slice/spares.json,$(SPARE_REPORT)/eq_slice.txt)
	$(call spare_report,$(SPARE_TOP_BUILD)/routed.def,flow/diveq_top/spares.json,$(SPARE_REPORT)/diveq_top.txt)

# Each fault written into a copy of the routed slice must fail the report.
spare-report-faults: slice-1_3
	rm -rf $(SPARE_REPORT)/faults && mkdir -p $(SPARE_REPORT)/faults
	python3 checks/spare_faults.py --def $(SPARE_SLICE_BUILD)/final.def --plan flow/eq_slice/spares.json $(addprefix --lef ,$(SPARE_LEFS)) \
	    --out-dir $(SPARE_REPORT)/faults > $(SPARE_REPORT)/faults/list.txt
	test -s $(SPARE_REPORT)/faults/list.txt
	for fault in $$(cat $(SPARE_REPORT)/faults/list.txt); do \
	    status=0; \
	    $(call spare_report,$$fault,flow/eq_slice/spares.json,$$fault.txt) > /dev/null || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "spare report: $$fault gave status $$status, not 1"; exit 1; fi; \
	    echo "spare report fails as it must on $$(basename $$fault)"; \
	done

# ----------------------------------------------------------------------------
# Pictures of the islands
# ----------------------------------------------------------------------------

.PHONY: spare-pictures

# The ring island is the last of each level, after the grid islands.
spare-pictures: top-1_3
	python3 flow/common/spare_map.py --def $(SPARE_SLICE_BUILD)/final.def --lef $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef \
	    --ring 16 --scale 0.5 --out doc/spares_slice.png
	python3 flow/common/spare_map.py --def $(SPARE_TOP_BUILD)/routed.def --lef $(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef \
	    --lef $(SPARE_SLICE_BUILD)/abstract/eq_slice.lef --ring 15 --scale 0.25 --out doc/spares_top.png

# The README's picture of the routed top
doc/layout_1_3.png: $(SPARE_TOP_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(SPARE_SLICE_BUILD)/abstract/eq_slice.lef \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(SPARE_TOP_BUILD)/picture.log 2>&1 || { tail -20 $(SPARE_TOP_BUILD)/picture.log; false; }
