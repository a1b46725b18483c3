# ============================================================================
# metal.mk : metal-only ECO of the routed top on its spares
# ============================================================================

# A change is synthesized from the 1.2 sources with its own patch, in the
# cells that the spare islands hold, and its cones are mapped onto spares of
# the routed 1.3 top. The layout keeps every cell where it stands and
# changes only wiring. The routed 1.3 top and its slice are read, never
# written.
METAL_NAME    = trial
METAL_DIR     = eco/metal/$(METAL_NAME)
METAL_BUILD   = build/eco/metal_$(METAL_NAME)
METAL_SOURCE  = $(METAL_BUILD)/source
METAL_PATCHES = $(REC_PATCHES) $(METAL_DIR)/rtl.patch

# The plan must be the one that the start was built with, which the
# mapping checks island by island.
METAL_START      = $(SPARE_TOP_BUILD)
METAL_SLICE      = $(SPARE_SLICE_BUILD)
METAL_PLAN       = flow/diveq_top/spares.json
METAL_STDCELL    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_SLICE_LEF  = $(METAL_SLICE)/abstract/eq_slice.lef
METAL_LIBS       = $(METAL_STDCELL) $(TOP_SRAM_DIR)/lib/$(TOP_FIFO)_slow_1p08V_125C.lib \
                   $(METAL_SLICE)/abstract/eq_slice_slow.lib
METAL_LEFS       = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(METAL_SLICE_LEF)

# The copy does not exist yet when make reads this, so its files are named
# after those of the released top.
METAL_TOP_RTL = $(patsubst rtl/%,$(METAL_SOURCE)/rtl/%,$(TOP_RTL))

METAL_NETLIST = $(METAL_BUILD)/synth/diveq_top.v
METAL_PATCH   = $(METAL_BUILD)/patch.json
METAL_MAPPING = $(METAL_BUILD)/mapping.tsv
METAL_DEF     = $(METAL_BUILD)/routed.def
METAL_GDS     = $(METAL_BUILD)/diveq_top.gds
METAL_PREFIX  = eco_mt

# Synthesis may use the gate masters of the spare plan, the plain twin of
# the spare flip-flop and the tie cells. The scan flip-flop itself is barred,
# so that no cone uses its scan multiplexer as logic.
METAL_FLOP     = sg13g2_dfrbpq_1
METAL_DONT_USE = $(shell python3 eco/metal/cell_set.py --plan $(METAL_PLAN) --liberty $(METAL_STDCELL) --allow $(METAL_FLOP))

# Scan ports and slice scan inputs are rewired by scan stitching, so the cone
# comparison leaves them out. The spare flip-flops are not in the new netlist.
METAL_IGNORED  = 'port/scan_out*' 'u_slice*/scan_in*' 'u_slice*/ft_scan_up_in*'
METAL_SCAN_MAP = $(METAL_FLOP)=sg13g2_sdfrbpq_1
METAL_SPARES   = 'spare_i*'

# Signatures also take blocks in which every variable leans the same way, so
# that a cone behind a counter at its limit or at zero is seen to change and
# no net is matched on random bits that miss such a state.
METAL_SHARED_BLOCKS = 16

# A cell with no free spare of its master within the plan's reach stops the
# mapping, with the shortage by kind in map.log. METAL_REACH, in um, replaces
# the plan's reach for a trial of the later steps only.
METAL_REACH =

.PHONY: metal-source metal-synth metal-patch metal-map metal-layout metal-gds metal-signoff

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
# Synthesis in the spare cells
# ----------------------------------------------------------------------------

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
# Cones that changed, against the routed netlist of the 1.3 top
# ----------------------------------------------------------------------------

metal-patch: $(METAL_PATCH)

$(METAL_BUILD)/patch.stamp: $(METAL_NETLIST) FORCE
	$(call write_stamp,$(METAL_NETLIST) $(METAL_START)/routed.v $(METAL_SLICE_LEF) eco/cone_patch.py,$(METAL_PREFIX) $(METAL_IGNORED) $(METAL_SCAN_MAP) $(METAL_SPARES) $(METAL_SHARED_BLOCKS))

$(METAL_PATCH): $(METAL_BUILD)/patch.stamp
	python3 eco/cone_patch.py --new $(METAL_NETLIST) --layout $(METAL_START)/routed.v --liberty $(METAL_STDCELL) \
	    $(addprefix --lef ,$(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(METAL_SLICE_LEF)) \
	    $(addprefix --scan-map ,$(METAL_SCAN_MAP)) $(addprefix --ignore-sink ,$(METAL_IGNORED)) \
	    $(addprefix --spare ,$(METAL_SPARES)) --shared-blocks $(METAL_SHARED_BLOCKS) --prefix $(METAL_PREFIX) \
	    --out $@ --tcl $(METAL_BUILD)/patch.tcl > $(METAL_BUILD)/patch.log || { cat $(METAL_BUILD)/patch.log; rm -f $@; false; }
	grep -v '^  ' $(METAL_BUILD)/patch.log

# ----------------------------------------------------------------------------
# Each cell of the patch on a spare of its master
# ----------------------------------------------------------------------------

metal-map: $(METAL_MAPPING)

$(METAL_BUILD)/map.stamp: $(METAL_PATCH) FORCE
	$(call write_stamp,$(METAL_PATCH) $(METAL_START)/routed.v $(METAL_START)/routed.def $(METAL_PLAN) eco/metal/map_spares.py eco/cone_patch.py,$(METAL_REACH))

$(METAL_MAPPING): $(METAL_BUILD)/map.stamp
	python3 eco/metal/map_spares.py --patch $(METAL_PATCH) --layout $(METAL_START)/routed.v \
	    --def $(METAL_START)/routed.def --plan $(METAL_PLAN) $(if $(METAL_REACH),--reach $(METAL_REACH)) \
	    --out $@ --tcl $(METAL_BUILD)/spare_patch.tcl \
	    > $(METAL_BUILD)/map.log || { cat $(METAL_BUILD)/map.log; rm -f $@ $(METAL_BUILD)/spare_patch.tcl; false; }
	cat $(METAL_BUILD)/map.log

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

METAL_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(METAL_SLICE_LEF) \
               SLICE_SLOW_LIB=$(METAL_SLICE)/abstract/eq_slice_slow.lib SLICE_FAST_LIB=$(METAL_SLICE)/abstract/eq_slice_fast.lib \
               TOP_FLOW_DIR=$(TOP_FLOW) START_DEF=$(METAL_BUILD)/start.def SPARE_PATCH=$(METAL_BUILD)/spare_patch.tcl \
               SPARE_PLAN=$(METAL_PLAN) SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(METAL_BUILD) \
               BUFFER_SLEW_SHARE=$(METAL_BUFFER_SHARE) BUFFER_KINDS='$(METAL_BUFFER_KINDS)' \
               ROUTE_OPTIONS='$(ROUTE_METAL_ONLY)' $(layout)

$(METAL_BUILD)/layout.stamp: $(METAL_MAPPING) FORCE
	$(call write_stamp,$(METAL_MAPPING) $(METAL_BUILD)/spare_patch.tcl $(METAL_START)/routed.def $(METAL_PLAN) \
	    eco/metal/layout.tcl eco/metal/buffer_nets.py $(PLATFORM_DIR)/setRC.tcl \
	    $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl) $(TOP_SDC) $(METAL_LIBS) $(METAL_LEFS),$(METAL_LAYOUT))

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
# Frozen base layers and equivalence with the resynthesized netlist
# ----------------------------------------------------------------------------

# A trial of the flow, not a release: only these two checks run, in a folder
# of their own, and nothing of it is signed off.
METAL_SIGNOFF       = signoff/diveq_top_metal_$(METAL_NAME).toml
METAL_SIGNOFF_OUT   = build/signoff_trial/metal
METAL_SIGNOFF_CORES = 4

metal-signoff: $(METAL_GDS) $(METAL_NETLIST)
	@mkdir -p $(dir $(METAL_SIGNOFF_OUT))
	signoff run $(METAL_SIGNOFF) -D trial=$(METAL_BUILD) --only frozen,equiv -j $(METAL_SIGNOFF_CORES) --out $(METAL_SIGNOFF_OUT) \
	    > $(METAL_SIGNOFF_OUT).log 2>&1 || { tail -30 $(METAL_SIGNOFF_OUT).log; false; }
	grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(METAL_SIGNOFF_OUT).log
