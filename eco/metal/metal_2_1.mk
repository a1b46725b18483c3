# ============================================================================
# metal_2_1.mk : release 2.1, metal-only change of the routed 2.0 top
# ============================================================================

# The change is written as new functions at a few nets of the routed 2.0
# top, found by their function, and mapped onto its spare cells, as in
# release 1.4. The routed 2.0 top and the 2.0 slice are read, never written.
M21_NAME   = refresh
M21_DIR    = eco/metal/$(M21_NAME)
M21_BUILD  = build/eco/metal_$(M21_NAME)
M21_PREFIX = eco_rf

# The start is the routed 2.0 top as the closing run of release 2.0 built it.
M21_START        = $(TOP_2_0_BUILD)
M21_START_SHA256 = 9fc312c3e14fc94a7f1d120fd5707f26af6c49573dfeaf136707cde192a644c8
M21_PLAN         = $(TOP_2_0_SPARES)

# Timing views of the slice, one session a corner, written from the layout
# and parasitics that the slice's sign-off judged, as the hand-off writes
# them. The views that the 2.0 top was built with came from the platform's
# parasitics and read the slice's outputs early.
TOP_2_1_BUILD    = build/diveq_top_2_1
TOP_2_1_VIEWS    = $(TOP_2_1_BUILD)/slice_views
M21_SLICE_SIGNED = $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF)
M21_SLICE_LEF    = $(TOP_2_0_VIEWS)/eq_slice.lef

M21_STDCELL = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
M21_LIBS    = $(M21_STDCELL) $(TOP_SRAM_DIR)/lib/$(TOP_2_0_FIFO)_slow_1p08V_125C.lib $(TOP_2_1_VIEWS)/eq_slice_slow.lib

# Synthesis reads the slice's view as the released top's synthesis did.
M21_SYNTH_LIBS = $(M21_STDCELL) $(TOP_SRAM_DIR)/lib/$(TOP_2_0_FIFO)_slow_1p08V_125C.lib $(TOP_2_0_VIEWS)/eq_slice_slow.lib
M21_LEFS    = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(M21_SLICE_LEF)

# The top of release 2.1 as synthesis builds it from its RTL, for the proof
M21_REFERENCE = $(TOP_2_1_BUILD)/synth/diveq_top.v

# Synthesis of the new functions may use the gate masters of the spare plan,
# the plain twin of the spare flip-flop and the tie cells.
M21_FLOP     = sg13g2_dfrbpq_1
M21_DONT_USE = $(shell python3 eco/metal/cell_set.py --plan $(M21_PLAN) --liberty $(M21_STDCELL) --allow $(M21_FLOP))

M21_IGNORED  = 'port/scan_out*' 'u_slice*/scan_in*' 'u_slice*/ft_scan_up_in*'
M21_SCAN_MAP = $(M21_FLOP)=sg13g2_sdfrbpq_1
M21_SPARES   = 'spare_i*'

M21_NETLIST  = $(M21_BUILD)/synth/diveq_top.v
M21_PROBE    = $(M21_BUILD)/probe/diveq_top.v
M21_RECTIFY  = $(M21_BUILD)/rectify.json
M21_TIMING   = $(M21_BUILD)/net_timing.tsv
M21_FUNCTION = $(M21_BUILD)/function/$(M21_PREFIX)_rectify.v
M21_PATCH    = $(M21_BUILD)/patch.json
M21_MAPPING  = $(M21_BUILD)/mapping.tsv
M21_DEF      = $(M21_BUILD)/routed.def
M21_GDS      = $(M21_BUILD)/diveq_top.gds

# Core period and the insertion delay of the 2.0 tree (run g10) for the
# budget of the new functions
M21_PERIOD  = 6.666
M21_LATENCY = 3.2

M21_CHECK = python3 eco/metal/rectify.py --liberty $(M21_STDCELL) \
            $(addprefix --lef ,$(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(M21_SLICE_LEF)) \
            $(addprefix --scan-map ,$(M21_SCAN_MAP)) $(addprefix --ignore-sink ,$(M21_IGNORED)) \
            $(addprefix --spare ,$(M21_SPARES))

# Layout sessions read the routed 2.0 top with the slice's signed-off views
# and the parasitics of the 2.0 top's own stages.
M21_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(M21_SLICE_LEF) \
              SLICE_SLOW_LIB=$(TOP_2_1_VIEWS)/eq_slice_slow.lib SLICE_FAST_LIB=$(TOP_2_1_VIEWS)/eq_slice_fast.lib \
              TOP_FLOW_DIR=$(TOP_FLOW) SDC_FILE=$(TOP_2_0_SDC) SPARE_PLAN=$(M21_PLAN) \
              TOP_SETTINGS=$(TOP_2_0_SETTINGS) PARASITICS_SCRIPT=$(TOP_FLOW)/parasitics_2_0.tcl \
              KEEP_REJOINED_WIRES=1
M21_SESSION_INPUTS = $(M21_PLAN) $(PLATFORM_DIR)/setRC.tcl $(TOP_2_0_COMMON) $(TOP_2_0_SDC) \
                     $(TOP_2_1_VIEWS)/eq_slice_fast.lib $(M21_LIBS) $(M21_LEFS)

.PHONY: slice-views-2_1 metal-start-2_1 synth-2_1 metal-synth-2_1 metal-probe-2_1 metal-rectify-2_1 \
        metal-timing-2_1 metal-function-2_1 metal-patch-2_1 metal-map-2_1 metal-plan-2_1 metal-layout-2_1 \
        metal-gds-2_1 eco-2_1

eco-2_1: metal-gds-2_1 synth-2_1

# ----------------------------------------------------------------------------
# Slice views from its sign-off
# ----------------------------------------------------------------------------

slice-views-2_1: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_2_1_VIEWS)/eq_slice_$(corner).lib)

# The slice's sign-off must have run: a missing input stops the stamp.
.PRECIOUS: $(TOP_2_1_VIEWS)/eq_slice_%.stamp

$(TOP_2_1_VIEWS)/eq_slice_%.stamp: FORCE
	$(call write_stamp,$(M21_SLICE_SIGNED)/layout/final.def $(call handoff_spef,$(M21_SLICE_SIGNED),$*) \
	    $(call handoff_slice_libs,$*) $(HANDOFF_SLICE_LEFS) flow/handoff/timing_model.tcl \
	    constraints/eq_slice_2_0_views.sdc constraints/eq_slice_2_0.sdc,$*)

$(TOP_2_1_VIEWS)/eq_slice_%.lib: $(TOP_2_1_VIEWS)/eq_slice_%.stamp
	HANDOFF_LIBRARY=eq_slice_$* HANDOFF_LEFS='$(HANDOFF_SLICE_LEFS)' HANDOFF_LIBS='$(call handoff_slice_libs,$*)' \
	    HANDOFF_DEF=$(M21_SLICE_SIGNED)/layout/final.def HANDOFF_SPEF=$(call handoff_spef,$(M21_SLICE_SIGNED),$*) \
	    HANDOFF_SDC=constraints/eq_slice_2_0_views.sdc HANDOFF_WORK=$(@D) HANDOFF_OUT=$@ \
	    $(handoff_layout) flow/handoff/timing_model.tcl > $(@D)/eq_slice_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/eq_slice_$*.log; false; }

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The change starts only from the routed 2.0 top that release 2.0 signed off.
metal-start-2_1: $(M21_BUILD)/start.ok

$(M21_BUILD)/start.ok: top-2_0 FORCE
	@mkdir -p $(@D)
	@echo '$(M21_START_SHA256)  $(M21_START)/routed.def' | sha256sum --check --quiet \
	    || { echo "the routed 2.0 top is not the one that release 2.0 signed off"; false; }
	@echo '$(M21_START_SHA256)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis: the release for the proof, and the spare kinds for the cones
# ----------------------------------------------------------------------------

synth-2_1: source-2_1
	$(TOP_2_0) TOP_BUILD=$(TOP_2_1_BUILD) TOP_RTL='$(TOP_2_1_RTL)' synth-diveq_top

metal-synth-2_1: $(M21_NETLIST)

$(M21_BUILD)/synth.stamp: $(RELEASE_2_1_SOURCE)/applied FORCE
	$(call write_stamp,$(TOP_2_1_RTL) $(TOP_2_0_SDC) tools/synth.tcl eco/metal/cell_set.py $(M21_PLAN) \
	    $(M21_SYNTH_LIBS) $(M21_LEFS),$(TOP_2_1_RTL) $(M21_DONT_USE))

$(M21_NETLIST): SYNTH_DONT_USE = $(M21_DONT_USE)
$(M21_NETLIST): $(M21_BUILD)/synth.stamp
	@test -n "$(SYNTH_DONT_USE)" || { echo "no cell is barred from synthesis"; false; }
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,diveq_top,$(TOP_2_1_RTL),$(TOP_2_0_SDC),$(@D),$(M21_SYNTH_LIBS),$(M21_LEFS)) \
	    > $(M21_BUILD)/synth.log 2>&1 || { tail -40 $(M21_BUILD)/synth.log; false; }
	grep -A3 '^cells ' $(M21_BUILD)/synth.log

# ----------------------------------------------------------------------------
# Signals of the released RTL that the change rewires
# ----------------------------------------------------------------------------

# The 2.0 sources with a port that brings out each named signal, synthesized
# as the released top was, so that each signal's function can be found among
# the nets of the routed top.
M21_PROBE_SOURCE = $(M21_BUILD)/probe_source
M21_PROBE_RTL    = $(patsubst $(RELEASE_2_0_RTL)/%,$(M21_PROBE_SOURCE)/rtl/%,$(TOP_2_0_RTL))

metal-probe-2_1: $(M21_PROBE)

$(M21_BUILD)/probe.stamp: FORCE
	$(call write_stamp,$(TOP_2_0_RTL) $(M21_DIR)/probe.patch $(TOP_2_0_SDC) tools/synth.tcl $(M21_SYNTH_LIBS) $(M21_LEFS),$(TOP_2_0_RTL))

$(M21_PROBE): $(M21_BUILD)/probe.stamp
	rm -rf $(M21_PROBE_SOURCE) $(@D) && mkdir -p $(M21_PROBE_SOURCE) $(@D)
	cp -r $(RELEASE_2_0_RTL) $(M21_PROBE_SOURCE)/rtl
	patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(M21_PROBE_SOURCE) < $(M21_DIR)/probe.patch
	$(call synthesize,diveq_top,$(M21_PROBE_RTL),$(TOP_2_0_SDC),$(@D),$(M21_SYNTH_LIBS),$(M21_LEFS)) \
	    > $(M21_BUILD)/probe.log 2>&1 || { tail -40 $(M21_BUILD)/probe.log; false; }

# ----------------------------------------------------------------------------
# Nets of the routed top that take a new function
# ----------------------------------------------------------------------------

metal-rectify-2_1: $(M21_RECTIFY)

$(M21_BUILD)/rectify.stamp: $(M21_NETLIST) $(M21_PROBE) $(M21_BUILD)/start.ok FORCE
	$(call write_stamp,$(M21_NETLIST) $(M21_PROBE) $(M21_START)/routed.v $(M21_DIR)/points.json \
	    $(M21_SLICE_LEF) eco/metal/rectify.py eco/metal/cone_proof.py eco/cone_patch.py,$(M21_PREFIX) $(M21_IGNORED) $(M21_SCAN_MAP) $(M21_SPARES))

$(M21_RECTIFY): $(M21_BUILD)/rectify.stamp
	$(M21_CHECK) --new $(M21_NETLIST) --layout $(M21_START)/routed.v --probe $(M21_PROBE) \
	    --points $(M21_DIR)/points.json --prefix $(M21_PREFIX) --out $@ --verilog $(M21_BUILD)/rectify.v \
	    --proofs $(M21_BUILD)/proofs --alternatives \
	    > $(M21_BUILD)/rectify.log || { cat $(M21_BUILD)/rectify.log; rm -f $@; false; }
	grep -v '^  ' $(M21_BUILD)/rectify.log

# ----------------------------------------------------------------------------
# Timing budget of the new functions, from the routed top
# ----------------------------------------------------------------------------

metal-timing-2_1: $(M21_TIMING)

$(M21_BUILD)/timing.stamp: $(M21_RECTIFY) slice-views-2_1 FORCE
	$(call write_stamp,$(M21_RECTIFY) $(M21_START)/routed.def eco/metal/net_timing.tcl $(M21_SESSION_INPUTS),$(M21_SESSION))

$(M21_TIMING): LAYOUT_THREADS = 4
$(M21_TIMING): $(M21_BUILD)/timing.stamp
	python3 -c 'import json, sys; rectify = json.load(open(sys.argv[1])); \
	    names = {name for kind, name in rectify["ports"].values() if kind == "db"}; \
	    names |= {item["net"] for item in rectify["rewired"]}; \
	    print("\n".join(sorted(names)))' $(M21_RECTIFY) > $(M21_BUILD)/timing_nets.txt
	$(M21_SESSION) START_DEF=$(M21_START)/routed.def NET_LIST=$(M21_BUILD)/timing_nets.txt NET_TIMING=$@ \
	    $(layout) eco/metal/net_timing.tcl > $(M21_BUILD)/net_timing.log 2>&1 \
	    || { tail -20 $(M21_BUILD)/net_timing.log; rm -f $@; false; }

# ----------------------------------------------------------------------------
# New functions in the spare kinds, within their budget
# ----------------------------------------------------------------------------

metal-function-2_1: $(M21_FUNCTION)

$(M21_BUILD)/function.stamp: $(M21_RECTIFY) $(M21_TIMING) FORCE
	$(call write_stamp,$(M21_RECTIFY) $(M21_TIMING) $(M21_BUILD)/rectify.v eco/metal/patch_budget.py \
	    tools/synth.tcl eco/metal/cell_set.py $(M21_PLAN) $(M21_STDCELL),$(M21_DONT_USE) $(M21_PERIOD) $(M21_LATENCY))

$(M21_FUNCTION): SYNTH_DONT_USE = $(M21_DONT_USE)
$(M21_FUNCTION): $(M21_BUILD)/function.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/metal/patch_budget.py --rectify $(M21_RECTIFY) --timing $(M21_TIMING) --sdc $(@D)/budget.sdc \
	    --period $(M21_PERIOD) --latency $(M21_LATENCY)
	$(call synthesize,$(M21_PREFIX)_rectify,$(M21_BUILD)/rectify.v,$(@D)/budget.sdc,$(@D),$(M21_STDCELL),$(CELL_LEF)) \
	    > $(M21_BUILD)/function.log 2>&1 || { tail -40 $(M21_BUILD)/function.log; false; }
	grep -E '^(cells|worst slack)' $(M21_BUILD)/function.log

# ----------------------------------------------------------------------------
# Patch, and each of its cells on a spare
# ----------------------------------------------------------------------------

metal-patch-2_1: $(M21_PATCH)

$(M21_BUILD)/patch.stamp: $(M21_FUNCTION) FORCE
	$(call write_stamp,$(M21_FUNCTION) $(M21_RECTIFY) $(M21_TIMING) eco/metal/join_patch.py,$(M21_PREFIX))

$(M21_PATCH): $(M21_BUILD)/patch.stamp
	python3 eco/metal/join_patch.py --rectify $(M21_RECTIFY) --netlist $(M21_FUNCTION) --liberty $(M21_STDCELL) \
	    --timing $(M21_TIMING) --prefix $(M21_PREFIX) --out $@

metal-map-2_1: $(M21_MAPPING)

$(M21_BUILD)/map.stamp: $(M21_PATCH) FORCE
	$(call write_stamp,$(M21_PATCH) $(M21_START)/routed.v $(M21_START)/routed.def $(M21_PLAN) eco/metal/map_spares.py eco/cone_patch.py,)

$(M21_MAPPING): $(M21_BUILD)/map.stamp
	python3 eco/metal/map_spares.py --patch $(M21_PATCH) --layout $(M21_START)/routed.v \
	    --def $(M21_START)/routed.def --plan $(M21_PLAN) --out $@ --tcl $(M21_BUILD)/spare_patch.tcl \
	    > $(M21_BUILD)/map.log || { cat $(M21_BUILD)/map.log; rm -f $@ $(M21_BUILD)/spare_patch.tcl; false; }
	cat $(M21_BUILD)/map.log

# ----------------------------------------------------------------------------
# Timing of the plan on its chosen spares, before any route
# ----------------------------------------------------------------------------

metal-plan-2_1: $(M21_BUILD)/plan_summary.txt

$(M21_BUILD)/plan.stamp: $(M21_MAPPING) FORCE
	$(call write_stamp,$(M21_MAPPING) $(M21_BUILD)/spare_patch.tcl $(M21_START)/routed.def \
	    eco/metal/plan_timing.tcl eco/metal/patch_nets.tcl $(M21_SESSION_INPUTS),$(M21_SESSION))

$(M21_BUILD)/plan_summary.txt: LAYOUT_THREADS = 4
$(M21_BUILD)/plan_summary.txt: $(M21_BUILD)/plan.stamp
	$(M21_SESSION) START_DEF=$(M21_START)/routed.def SPARE_PATCH=$(M21_BUILD)/spare_patch.tcl \
	    RESULTS_DIR=$(M21_BUILD) $(layout) eco/metal/plan_timing.tcl > $(M21_BUILD)/plan.log 2>&1 \
	    || { tail -30 $(M21_BUILD)/plan.log; rm -f $@; false; }
	cat $@

# ----------------------------------------------------------------------------
# Wiring of the spares, routing of the changed nets
# ----------------------------------------------------------------------------

metal-layout-2_1: $(M21_DEF)

# Buffers on the changed nets, on the slew rule of release 1.4. The spare
# multiplexer is left out as a stand-in buffer: on the copy's enable its
# route moved five held nets, a clock net among them (run h01), and no
# island ran out of buffers.
M21_BUFFER_SHARE = 0.30
M21_BUFFER_KINDS = buf buf8

M21_LAYOUT = $(M21_SESSION) START_DEF=$(M21_BUILD)/start.def SPARE_PATCH=$(M21_BUILD)/spare_patch.tcl \
             RESULTS_DIR=$(M21_BUILD) BUFFER_SLEW_SHARE=$(M21_BUFFER_SHARE) BUFFER_KINDS='$(M21_BUFFER_KINDS)' \
             ROUTE_OPTIONS='$(ROUTE_METAL_ONLY)' $(layout)

$(M21_BUILD)/layout.stamp: $(M21_MAPPING) $(M21_BUILD)/plan_summary.txt FORCE
	$(call write_stamp,$(M21_MAPPING) $(M21_BUILD)/spare_patch.tcl $(M21_START)/routed.def \
	    eco/metal/layout.tcl eco/metal/patch_nets.tcl eco/metal/buffer_nets.py $(M21_SESSION_INPUTS),$(M21_LAYOUT))

# The layout reads a copy of the routed DEF, so the start stays as it is.
$(M21_DEF): LAYOUT_THREADS = 4
$(M21_DEF): $(M21_BUILD)/layout.stamp
	cp $(M21_START)/routed.def $(M21_BUILD)/start.def
	$(M21_LAYOUT) eco/metal/layout.tcl > $(M21_BUILD)/layout.log 2>&1 \
	    || { tail -40 $(M21_BUILD)/layout.log; rm -f $@; false; }
	cat $(M21_BUILD)/eco_summary.txt

# ----------------------------------------------------------------------------
# Layout stream, merged with the cells, the FIFOs and the 2.0 slice
# ----------------------------------------------------------------------------

metal-gds-2_1: $(M21_GDS)

M21_STREAM = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_2_0_FIFO).gds $(TOP_2_0_SLICE_GDS)

$(M21_GDS): $(M21_DEF) $(M21_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(M21_DEF) \
	    -rd lefs='$(TECH_LEF) $(M21_LEFS)' -rd gds='$(M21_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(M21_BUILD)/gds.log 2>&1 || { tail -20 $(M21_BUILD)/gds.log; rm -f $@; false; }
	tail -2 $(M21_BUILD)/gds.log

# ----------------------------------------------------------------------------
# Spare report of the changed top
# ----------------------------------------------------------------------------

# Spares that the change took, gates it freed and tied again, those left,
# and what a second change of this size would find within reach.
M21_SPARE_LEFS = $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(M21_SLICE_LEF)

.PHONY: spare-report-2_1

spare-report-2_1: metal-layout-2_1
	@mkdir -p $(RELEASE_2_1_BUILD)/spares
	python3 checks/spare_report.py --def $(M21_DEF) --plan $(M21_PLAN) $(addprefix --lef ,$(M21_SPARE_LEFS)) \
	    --out $(RELEASE_2_1_BUILD)/spares/diveq_top.txt \
	    --change $(M21_MAPPING) $(M21_BUILD)/buffers.tsv $(M21_BUILD)/freed.tsv

# ----------------------------------------------------------------------------
# Wires that the change must keep
# ----------------------------------------------------------------------------

# Every net whose pins the change left alone keeps its wires, clock nets and
# the power grid too. The fault of release 1.4 moves one point of such a net
# in a copy of the changed layout, which the check must refuse.
M21_HELD = build/checks_2_1/held_wires

.PHONY: check-held-wires-2_1 check-held-wires-2_1-fault

check-held-wires-2_1: metal-layout-2_1
	@mkdir -p $(M21_HELD)
	python3 checks/held_wires.py --start $(M21_START)/routed.def --final $(M21_DEF) --out $(M21_HELD)/held_wires.json

check-held-wires-2_1-fault: metal-layout-2_1
	@mkdir -p $(M21_HELD)
	python3 -c "$$held_wires_fault" $(M21_DEF) $(M21_HELD)/moved.def
	status=0; python3 checks/held_wires.py --start $(M21_START)/routed.def --final $(M21_HELD)/moved.def \
	    --out $(M21_HELD)/moved.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "held wires: the moved copy gave status $$status, not 1"; exit 1; fi
	rm -f $(M21_HELD)/moved.def
	@echo "held wires fails as it must on a moved wire"

# ----------------------------------------------------------------------------
# Masks that the change makes again
# ----------------------------------------------------------------------------

M21_MASKS = build/masks_2_1

.PHONY: mask-list-2_1 mask-list-2_1-fault

mask-list-2_1: metal-gds-2_1
	@mkdir -p $(M21_MASKS)
	$(call mask_list,$(TOP_2_0_BUILD)/diveq_top.gds,$(M21_GDS),$(M21_MASKS)/masks)

mask-list-2_1-fault: metal-gds-2_1
	rm -rf $(M21_MASKS)/fault && mkdir -p $(M21_MASKS)/fault
	python3 -c "$$mask_fault_copy" $(M21_GDS) $(M21_MASKS)/fault/base_shapes.gds $(MASK_TOP)
	status=0; $(call mask_list,$(TOP_2_0_BUILD)/diveq_top.gds,$(M21_MASKS)/fault/base_shapes.gds,$(M21_MASKS)/fault/masks) \
	    || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mask list: base_shapes.gds gave status $$status, not 1"; exit 1; fi
	grep -q '^FAULT Activ 1/0' $(M21_MASKS)/fault/masks.txt && grep -q '^FAULT GatPoly 5/0' $(M21_MASKS)/fault/masks.txt
	@echo "mask list fails as it must on base_shapes.gds"
	rm -f $(M21_MASKS)/fault/base_shapes.gds

# ----------------------------------------------------------------------------
# Change list for the hand-off
# ----------------------------------------------------------------------------

M21_CHANGE_LIST = $(M21_BUILD)/change_list.txt

.PHONY: metal-change-list-2_1

metal-change-list-2_1: $(M21_CHANGE_LIST)

$(M21_CHANGE_LIST): check-held-wires-2_1
	python3 eco/metal/change_list.py --rectify $(M21_RECTIFY) --mapping $(M21_MAPPING) \
	    --buffers $(M21_BUILD)/buffers.tsv --freed $(M21_BUILD)/freed.tsv --held $(M21_HELD)/held_wires.json --out $@ \
	    --title 'Change of the top, release 2.1, on the routed top of release 2.0'

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: metal-pictures-2_1

# The README's picture of the changed top, and the change itself: the
# top's spare islands with the spares that it took in red and its new wires
metal-pictures-2_1: doc/layout_2_1.png doc/eco_2_1.png

doc/layout_2_1.png: $(M21_DEF) $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(M21_SLICE_LEF) \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_0_SETTINGS) openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(M21_BUILD)/picture.log 2>&1 || { tail -20 $(M21_BUILD)/picture.log; false; }

# The change's part of the top, with its spares in red and the wires of
# every net that differs from the routed 2.0 top in magenta
doc/eco_2_1.png: $(M21_DEF) flow/common/spare_map.py
	python3 flow/common/spare_map.py --def $(M21_DEF) --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef \
	    --lef $(M21_SLICE_LEF) --ring 15 --scale 2 --used $(M21_MAPPING) --used $(M21_BUILD)/buffers.tsv \
	    --changed $(M21_START)/routed.def --fit 40 --out $@
