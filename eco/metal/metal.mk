# ============================================================================
# metal.mk : release 1.4, metal-only change of the routed 1.3 top
# ============================================================================

# The change is written as new functions at a few nets of the routed 1.3
# top, found by their function, and mapped onto its spare cells. The layout
# keeps every cell where it stands and changes only wiring. The routed 1.3
# top and its slice are read, never written.
METAL_NAME    = revertive
METAL_DIR     = eco/metal/$(METAL_NAME)
METAL_BUILD   = build/eco/metal_$(METAL_NAME)
METAL_SOURCE  = build/release_1_4/source
METAL_PATCHES = $(REC_PATCHES) $(METAL_DIR)/rtl.patch $(METAL_DIR)/bench.patch
METAL_PREFIX  = eco_rv

# The start is the routed 1.3 top as the closing run of release 1.3 built
# it, with the plan it was built with.
METAL_START        = $(SPARE_TOP_BUILD)
METAL_START_SHA256 = 4b99bc60972245e5a3541f75b0d83d3e34b0f95551427ab7365737d18e7f7ed8
METAL_SLICE        = $(SPARE_SLICE_BUILD)
METAL_PLAN         = flow/diveq_top/spares.json

METAL_STDCELL   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_SLICE_LEF = $(METAL_SLICE)/abstract/eq_slice.lef
METAL_LIBS      = $(METAL_STDCELL) $(TOP_SRAM_DIR)/lib/$(TOP_FIFO)_slow_1p08V_125C.lib \
                  $(METAL_SLICE)/abstract/eq_slice_slow.lib
METAL_LEFS      = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(METAL_SLICE_LEF)

# The copy does not exist yet when make reads this, so its files are named
# after those of the released top.
METAL_TOP_RTL = $(patsubst rtl/%,$(METAL_SOURCE)/rtl/%,$(TOP_RTL))

# The top of release 1.4 as synthesis builds it from its RTL, for the proof
METAL_TOP_BUILD = build/diveq_top_1_4
METAL_REFERENCE = $(METAL_TOP_BUILD)/synth/diveq_top.v

# Synthesis of the new functions may use the gate masters of the spare plan,
# the plain twin of the spare flip-flop and the tie cells. The scan
# flip-flop itself is barred, so that no function uses its multiplexer.
METAL_FLOP     = sg13g2_dfrbpq_1
METAL_DONT_USE = $(shell python3 eco/metal/cell_set.py --plan $(METAL_PLAN) --liberty $(METAL_STDCELL) --allow $(METAL_FLOP))

METAL_IGNORED  = 'port/scan_out*' 'u_slice*/scan_in*' 'u_slice*/ft_scan_up_in*'
METAL_SCAN_MAP = $(METAL_FLOP)=sg13g2_sdfrbpq_1
METAL_SPARES   = 'spare_i*'

METAL_NETLIST  = $(METAL_BUILD)/synth/diveq_top.v
METAL_PROBE    = $(METAL_BUILD)/probe/diveq_top.v
METAL_RECTIFY  = $(METAL_BUILD)/rectify.json
METAL_TIMING   = $(METAL_BUILD)/net_timing.tsv
METAL_FUNCTION = $(METAL_BUILD)/function/$(METAL_PREFIX)_rectify.v
METAL_PATCH    = $(METAL_BUILD)/patch.json
METAL_MAPPING  = $(METAL_BUILD)/mapping.tsv
METAL_DEF      = $(METAL_BUILD)/routed.def
METAL_GDS      = $(METAL_BUILD)/diveq_top.gds

METAL_CHECK = python3 eco/metal/rectify.py --liberty $(METAL_STDCELL) \
              $(addprefix --lef ,$(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(METAL_SLICE_LEF)) \
              $(addprefix --scan-map ,$(METAL_SCAN_MAP)) $(addprefix --ignore-sink ,$(METAL_IGNORED)) \
              $(addprefix --spare ,$(METAL_SPARES))

# Layout sessions read the routed 1.3 top with its slice's views.
METAL_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(METAL_SLICE_LEF) \
                SLICE_SLOW_LIB=$(METAL_SLICE)/abstract/eq_slice_slow.lib \
                SLICE_FAST_LIB=$(METAL_SLICE)/abstract/eq_slice_fast.lib \
                TOP_FLOW_DIR=$(TOP_FLOW) SDC_FILE=$(TOP_SDC) SPARE_PLAN=$(METAL_PLAN)
METAL_SESSION_INPUTS = $(METAL_PLAN) $(PLATFORM_DIR)/setRC.tcl $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl) \
                       $(TOP_SDC) $(METAL_LIBS) $(METAL_LEFS)

.PHONY: metal-source metal-start metal-synth synth-1_4 metal-probe metal-rectify metal-timing metal-function \
        metal-patch metal-map metal-plan metal-layout metal-gds eco-1_4

eco-1_4: metal-gds synth-1_4

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

metal-source: $(METAL_SOURCE)/applied

$(METAL_BUILD)/source.stamp: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py model/diveq/*.py) $(METAL_PATCHES),$(METAL_NAME))

# Each patch must apply exactly, or the copy is not made.
$(METAL_SOURCE)/applied: $(METAL_BUILD)/source.stamp
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model $(METAL_SOURCE)/
	find $(METAL_SOURCE)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METAL_PATCHES); do \
	    patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The change starts only from the routed 1.3 top that release 1.3 signed off.
metal-start: $(METAL_BUILD)/start.ok

$(METAL_BUILD)/start.ok: top-1_3 FORCE
	@mkdir -p $(@D)
	@echo '$(METAL_START_SHA256)  $(METAL_START)/routed.def' | sha256sum --check --quiet \
	    || { echo "the routed 1.3 top is not the one that release 1.3 signed off"; false; }
	@echo '$(METAL_START_SHA256)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis: the release for the proof, and the spare kinds for new registers
# ----------------------------------------------------------------------------

synth-1_4: metal-source
	$(MAKE) --no-print-directory TOP_BUILD=$(METAL_TOP_BUILD) TOP_RTL='$(METAL_TOP_RTL)' \
	    SLICE_ABSTRACT=$(METAL_SLICE)/abstract synth-diveq_top

metal-synth: $(METAL_NETLIST)

$(METAL_BUILD)/synth.stamp: $(METAL_SOURCE)/applied FORCE
	$(call write_stamp,$(METAL_TOP_RTL) $(TOP_SDC) tools/synth.tcl eco/metal/cell_set.py $(METAL_PLAN) $(METAL_LIBS) $(METAL_LEFS),$(METAL_TOP_RTL) $(METAL_DONT_USE))

$(METAL_NETLIST): SYNTH_DONT_USE = $(METAL_DONT_USE)
$(METAL_NETLIST): $(METAL_BUILD)/synth.stamp
	@test -n "$(SYNTH_DONT_USE)" || { echo "no cell is barred from synthesis"; false; }
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,diveq_top,$(METAL_TOP_RTL),$(TOP_SDC),$(@D),$(METAL_LIBS),$(METAL_LEFS)) \
	    > $(METAL_BUILD)/synth.log 2>&1 || { tail -40 $(METAL_BUILD)/synth.log; false; }
	grep -A3 '^cells ' $(METAL_BUILD)/synth.log

# ----------------------------------------------------------------------------
# Signals of the released RTL that the change rewires
# ----------------------------------------------------------------------------

# The 1.2 sources with a port that brings out each named signal, synthesized
# as the released top was, so that each signal's function can be found among
# the nets of the routed top.
METAL_PROBE_SOURCE = $(METAL_BUILD)/probe_source
METAL_PROBE_RTL    = $(patsubst rtl/%,$(METAL_PROBE_SOURCE)/rtl/%,$(TOP_RTL))

metal-probe: $(METAL_PROBE)

$(METAL_BUILD)/probe.stamp: $(REC_SOURCE)/applied FORCE
	$(call write_stamp,$(REC_TOP_RTL) $(METAL_DIR)/probe.patch $(TOP_SDC) tools/synth.tcl $(METAL_LIBS) $(METAL_LEFS),$(REC_TOP_RTL))

$(METAL_PROBE): $(METAL_BUILD)/probe.stamp
	rm -rf $(METAL_PROBE_SOURCE) $(@D) && mkdir -p $(METAL_PROBE_SOURCE) $(@D)
	cp -r $(REC_SOURCE)/rtl $(METAL_PROBE_SOURCE)/
	patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(METAL_PROBE_SOURCE) < $(METAL_DIR)/probe.patch
	$(call synthesize,diveq_top,$(METAL_PROBE_RTL),$(TOP_SDC),$(@D),$(METAL_LIBS),$(METAL_LEFS)) \
	    > $(METAL_BUILD)/probe.log 2>&1 || { tail -40 $(METAL_BUILD)/probe.log; false; }

# ----------------------------------------------------------------------------
# Nets of the routed top that take a new function
# ----------------------------------------------------------------------------

metal-rectify: $(METAL_RECTIFY)

$(METAL_BUILD)/rectify.stamp: $(METAL_NETLIST) $(METAL_PROBE) $(METAL_BUILD)/start.ok FORCE
	$(call write_stamp,$(METAL_NETLIST) $(METAL_PROBE) $(METAL_START)/routed.v $(METAL_DIR)/points.json \
	    $(METAL_SLICE_LEF) eco/metal/rectify.py eco/metal/cone_proof.py eco/cone_patch.py,$(METAL_PREFIX) $(METAL_IGNORED) $(METAL_SCAN_MAP) $(METAL_SPARES))

$(METAL_RECTIFY): $(METAL_BUILD)/rectify.stamp
	$(METAL_CHECK) --new $(METAL_NETLIST) --layout $(METAL_START)/routed.v --probe $(METAL_PROBE) \
	    --points $(METAL_DIR)/points.json --prefix $(METAL_PREFIX) --out $@ --verilog $(METAL_BUILD)/rectify.v \
	    --proofs $(METAL_BUILD)/proofs \
	    > $(METAL_BUILD)/rectify.log || { cat $(METAL_BUILD)/rectify.log; rm -f $@; false; }
	grep -v '^  ' $(METAL_BUILD)/rectify.log

# ----------------------------------------------------------------------------
# Timing budget of the new functions, from the routed top
# ----------------------------------------------------------------------------

metal-timing: $(METAL_TIMING)

$(METAL_BUILD)/timing.stamp: $(METAL_RECTIFY) FORCE
	$(call write_stamp,$(METAL_RECTIFY) $(METAL_START)/routed.def eco/metal/net_timing.tcl $(METAL_SESSION_INPUTS),$(METAL_SESSION))

$(METAL_TIMING): LAYOUT_THREADS = 4
$(METAL_TIMING): $(METAL_BUILD)/timing.stamp
	python3 -c 'import json, sys; rectify = json.load(open(sys.argv[1])); \
	    names = {name for kind, name in rectify["ports"].values() if kind == "db"}; \
	    names |= {item["net"] for item in rectify["rewired"]}; \
	    print("\n".join(sorted(names)))' $(METAL_RECTIFY) > $(METAL_BUILD)/timing_nets.txt
	$(METAL_SESSION) START_DEF=$(METAL_START)/routed.def NET_LIST=$(METAL_BUILD)/timing_nets.txt NET_TIMING=$@ \
	    $(layout) eco/metal/net_timing.tcl > $(METAL_BUILD)/net_timing.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/net_timing.log; rm -f $@; false; }

# ----------------------------------------------------------------------------
# New functions in the spare kinds, within their budget
# ----------------------------------------------------------------------------

metal-function: $(METAL_FUNCTION)

$(METAL_BUILD)/function.stamp: $(METAL_RECTIFY) $(METAL_TIMING) FORCE
	$(call write_stamp,$(METAL_RECTIFY) $(METAL_TIMING) $(METAL_BUILD)/rectify.v eco/metal/patch_budget.py \
	    tools/synth.tcl eco/metal/cell_set.py $(METAL_PLAN) $(METAL_STDCELL),$(METAL_DONT_USE))

$(METAL_FUNCTION): SYNTH_DONT_USE = $(METAL_DONT_USE)
$(METAL_FUNCTION): $(METAL_BUILD)/function.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/metal/patch_budget.py --rectify $(METAL_RECTIFY) --timing $(METAL_TIMING) --sdc $(@D)/budget.sdc
	$(call synthesize,$(METAL_PREFIX)_rectify,$(METAL_BUILD)/rectify.v,$(@D)/budget.sdc,$(@D),$(METAL_STDCELL),$(CELL_LEF)) \
	    > $(METAL_BUILD)/function.log 2>&1 || { tail -40 $(METAL_BUILD)/function.log; false; }
	grep -E '^(cells|worst slack)' $(METAL_BUILD)/function.log

# ----------------------------------------------------------------------------
# Patch, and each of its cells on a spare
# ----------------------------------------------------------------------------

metal-patch: $(METAL_PATCH)

$(METAL_BUILD)/patch.stamp: $(METAL_FUNCTION) FORCE
	$(call write_stamp,$(METAL_FUNCTION) $(METAL_RECTIFY) $(METAL_TIMING) eco/metal/join_patch.py,$(METAL_PREFIX))

$(METAL_PATCH): $(METAL_BUILD)/patch.stamp
	python3 eco/metal/join_patch.py --rectify $(METAL_RECTIFY) --netlist $(METAL_FUNCTION) --liberty $(METAL_STDCELL) \
	    --timing $(METAL_TIMING) --prefix $(METAL_PREFIX) --out $@

metal-map: $(METAL_MAPPING)

$(METAL_BUILD)/map.stamp: $(METAL_PATCH) FORCE
	$(call write_stamp,$(METAL_PATCH) $(METAL_START)/routed.v $(METAL_START)/routed.def $(METAL_PLAN) eco/metal/map_spares.py eco/cone_patch.py,)

$(METAL_MAPPING): $(METAL_BUILD)/map.stamp
	python3 eco/metal/map_spares.py --patch $(METAL_PATCH) --layout $(METAL_START)/routed.v \
	    --def $(METAL_START)/routed.def --plan $(METAL_PLAN) --out $@ --tcl $(METAL_BUILD)/spare_patch.tcl \
	    > $(METAL_BUILD)/map.log || { cat $(METAL_BUILD)/map.log; rm -f $@ $(METAL_BUILD)/spare_patch.tcl; false; }
	cat $(METAL_BUILD)/map.log

# ----------------------------------------------------------------------------
# Timing of the plan on its chosen spares, before any route
# ----------------------------------------------------------------------------

metal-plan: $(METAL_BUILD)/plan_summary.txt

$(METAL_BUILD)/plan.stamp: $(METAL_MAPPING) FORCE
	$(call write_stamp,$(METAL_MAPPING) $(METAL_BUILD)/spare_patch.tcl $(METAL_START)/routed.def \
	    eco/metal/plan_timing.tcl eco/metal/patch_nets.tcl $(METAL_SESSION_INPUTS),$(METAL_SESSION))

$(METAL_BUILD)/plan_summary.txt: LAYOUT_THREADS = 4
$(METAL_BUILD)/plan_summary.txt: $(METAL_BUILD)/plan.stamp
	$(METAL_SESSION) START_DEF=$(METAL_START)/routed.def SPARE_PATCH=$(METAL_BUILD)/spare_patch.tcl \
	    RESULTS_DIR=$(METAL_BUILD) $(layout) eco/metal/plan_timing.tcl > $(METAL_BUILD)/plan.log 2>&1 \
	    || { tail -30 $(METAL_BUILD)/plan.log; rm -f $@; false; }
	cat $@

# ----------------------------------------------------------------------------
# Wiring of the spares, routing of the changed nets
# ----------------------------------------------------------------------------

metal-layout: $(METAL_DEF)

# After a first route, a changed net takes a free spare buffer between its
# driver and its far loads when the driver would pass this share of the
# Liberty slew limit at the slow corner, the margin that repair works to in
# the slice, or when one of its loads fails setup. Only the nets that the
# buffers change are routed again.
METAL_BUFFER_SHARE = 0.30

# Spare kinds that serve as buffers. An island holds one buf and one buf8,
# so a spare multiplexer with its select left tied low stands in as a weak
# buffer from A0 where those run out.
METAL_BUFFER_KINDS = buf buf8 mux2

METAL_LAYOUT = $(METAL_SESSION) START_DEF=$(METAL_BUILD)/start.def SPARE_PATCH=$(METAL_BUILD)/spare_patch.tcl \
               RESULTS_DIR=$(METAL_BUILD) BUFFER_SLEW_SHARE=$(METAL_BUFFER_SHARE) BUFFER_KINDS='$(METAL_BUFFER_KINDS)' \
               ROUTE_OPTIONS='$(ROUTE_METAL_ONLY)' $(layout)

$(METAL_BUILD)/layout.stamp: $(METAL_MAPPING) $(METAL_BUILD)/plan_summary.txt FORCE
	$(call write_stamp,$(METAL_MAPPING) $(METAL_BUILD)/spare_patch.tcl $(METAL_START)/routed.def \
	    eco/metal/layout.tcl eco/metal/patch_nets.tcl eco/metal/buffer_nets.py $(METAL_SESSION_INPUTS),$(METAL_LAYOUT))

# The layout reads a copy of the routed DEF, so the start stays as it is.
$(METAL_DEF): LAYOUT_THREADS = 4
$(METAL_DEF): $(METAL_BUILD)/layout.stamp
	cp $(METAL_START)/routed.def $(METAL_BUILD)/start.def
	$(METAL_LAYOUT) eco/metal/layout.tcl > $(METAL_BUILD)/layout.log 2>&1 \
	    || { tail -40 $(METAL_BUILD)/layout.log; rm -f $@; false; }
	cat $(METAL_BUILD)/eco_summary.txt

# ----------------------------------------------------------------------------
# Layout stream, merged with the cells, the FIFOs and the 1.3 slice
# ----------------------------------------------------------------------------

metal-gds: $(METAL_GDS)

METAL_STREAM = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_FIFO).gds $(METAL_SLICE)/eq_slice.gds

$(METAL_GDS): $(METAL_DEF) $(METAL_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(METAL_DEF) \
	    -rd lefs='$(TECH_LEF) $(METAL_LEFS)' -rd gds='$(METAL_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(METAL_BUILD)/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/gds.log; rm -f $@; false; }
	tail -2 $(METAL_BUILD)/gds.log

# ----------------------------------------------------------------------------
# Spare report of the changed top
# ----------------------------------------------------------------------------

# Spares that the change took, gates it freed and tied again, those left,
# and what a second change of this size would find within reach.
.PHONY: spare-report-1_4

spare-report-1_4: metal-layout
	@mkdir -p $(SPARE_REPORT)
	$(call spare_report,$(METAL_DEF),$(METAL_PLAN),$(SPARE_REPORT)/diveq_top_1_4.txt) \
	    --change $(METAL_MAPPING) $(METAL_BUILD)/buffers.tsv $(METAL_BUILD)/freed.tsv

# ----------------------------------------------------------------------------
# Wires that the change must keep
# ----------------------------------------------------------------------------

# Every net whose pins the change left alone keeps its wires, clock nets
# and the power grid too. The fault moves one point of such a net in a copy
# of the changed layout, which the check must refuse.
METAL_HELD = build/checks_1_4/held_wires

define held_wires_fault
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
match = re.compile(r"^\s*- (\S+) [^;]*?\+ USE SIGNAL[^;]*?\+ ROUTED \S+ \( (\d+) ", re.M | re.S).search(text, start)
if not match:
    sys.exit("held wires fault: no routed signal net")
sys.stderr.write(f"moved a point of net {match.group(1)}\n")
text = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
open(sys.argv[2], "w").write(text)
endef
export held_wires_fault

.PHONY: check-held-wires check-held-wires-fault

check-held-wires: metal-layout
	@mkdir -p $(METAL_HELD)
	python3 checks/held_wires.py --start $(METAL_START)/routed.def --final $(METAL_DEF) --out $(METAL_HELD)/held_wires.json

check-held-wires-fault: metal-layout
	@mkdir -p $(METAL_HELD)
	python3 -c "$$held_wires_fault" $(METAL_DEF) $(METAL_HELD)/moved.def
	status=0; python3 checks/held_wires.py --start $(METAL_START)/routed.def --final $(METAL_HELD)/moved.def \
	    --out $(METAL_HELD)/moved.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "held wires: the moved copy gave status $$status, not 1"; exit 1; fi
	rm -f $(METAL_HELD)/moved.def
	@echo "held wires fails as it must on a moved wire"

# ----------------------------------------------------------------------------
# Change list for the hand-off
# ----------------------------------------------------------------------------

METAL_CHANGE_LIST = $(METAL_BUILD)/change_list.txt

.PHONY: metal-change-list

metal-change-list: $(METAL_CHANGE_LIST)

$(METAL_CHANGE_LIST): check-held-wires
	python3 eco/metal/change_list.py --rectify $(METAL_RECTIFY) --mapping $(METAL_MAPPING) \
	    --buffers $(METAL_BUILD)/buffers.tsv --freed $(METAL_BUILD)/freed.tsv --held $(METAL_HELD)/held_wires.json --out $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: metal-pictures

# The README's picture of the routed top, and the top's spare islands with
# the spares that the change took in red
metal-pictures: doc/layout_1_4.png doc/eco_1_4.png

doc/layout_1_4.png: $(METAL_DEF) $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(METAL_SLICE_LEF) \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(METAL_BUILD)/picture.log 2>&1 || { tail -20 $(METAL_BUILD)/picture.log; false; }

doc/eco_1_4.png: $(METAL_DEF) flow/common/spare_map.py
	python3 flow/common/spare_map.py --def $(METAL_DEF) --lef $(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef \
	    --lef $(METAL_SLICE_LEF) --ring 15 --scale 0.25 --used $(METAL_MAPPING) --used $(METAL_BUILD)/buffers.tsv --out $@
