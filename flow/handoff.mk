# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

HANDOFF      = build/handoff
HANDOFF_WORK = build/handoff_work

.PHONY: handoff

# ----------------------------------------------------------------------------
# Signed-off inputs
# ----------------------------------------------------------------------------

# Netlists, DEF and parasitics are those that the sign-off command exported
# and extracted. The GDS are the ones that it judged. Release 2.4 hands off
# its own slice and top, laid out anew on the 2.2 constraints, with timing
# views of the top as well, and only from a clean commit. Release 2.3 hands
# off the slice of release 2.2 with its own top, and releases 2.2 and 2.0
# their own slice and top, in the same way. HANDOFF_RELEASE=1.0 hands off
# both levels as released, with timing views of the slice alone. The
# releases of the ECO and the metal-only changes (1.1 to 1.4 and 2.1) are
# handed off at commit 9ec6afd.
HANDOFF_RELEASE ?= 2.4

# Constraints, FIFO and levels with timing views of release 1.0
HANDOFF_SLICE_SDC = constraints/eq_slice
HANDOFF_TOP_SDC   = constraints/diveq_top
HANDOFF_FIFO      = $(TOP_FIFO)
HANDOFF_LIBERTY   = eq_slice
HANDOFF_CLEAN     =
HANDOFF_MOVED     =

ifeq ($(HANDOFF_RELEASE),2.4)
HANDOFF_SLICE_SIGNOFF = $(SIGNOFF_OUT)/$(SLICE_2_4_SIGNOFF)
HANDOFF_SLICE_BUILD   = $(SLICE_2_4_BUILD)
HANDOFF_TOP_SIGNOFF   = $(SIGNOFF_OUT)/$(TOP_2_4_SIGNOFF)
HANDOFF_TOP_GDS       = $(TOP_2_4_BUILD)/diveq_top.gds
HANDOFF_SLICE_SDC     = constraints/eq_slice_2_2
HANDOFF_TOP_SDC       = constraints/diveq_top_2_2
HANDOFF_FIFO          = $(TOP_2_0_FIFO)
HANDOFF_LIBERTY       = eq_slice diveq_top
HANDOFF_CLEAN         = --clean
HANDOFF_MOVED         = build/eq_slice_2_4=$(SLICE_2_4_BUILD) build/diveq_top_2_4=$(TOP_2_4_BUILD) \
                        build/eq_slice_2_0=$(SLICE_2_0_BUILD) build/diveq_top_2_0=$(TOP_2_0_BUILD) \
                        build/signoff=$(SIGNOFF_OUT)
else ifeq ($(HANDOFF_RELEASE),2.3)
HANDOFF_SLICE_SIGNOFF = $(SIGNOFF_OUT)/$(SLICE_2_2_SIGNOFF)
HANDOFF_SLICE_BUILD   = $(SLICE_2_2_BUILD)
HANDOFF_TOP_SIGNOFF   = $(SIGNOFF_OUT)/$(TOP_2_3_SIGNOFF)
HANDOFF_TOP_GDS       = $(TOP_2_3_BUILD)/diveq_top.gds
HANDOFF_SLICE_SDC     = constraints/eq_slice_2_2
HANDOFF_TOP_SDC       = constraints/diveq_top_2_2
HANDOFF_FIFO          = $(TOP_2_0_FIFO)
HANDOFF_LIBERTY       = eq_slice diveq_top
HANDOFF_CLEAN         = --clean

# The top's record also names the slice views in the 2.2 top's folder.
HANDOFF_MOVED = build/eq_slice_2_2=$(SLICE_2_2_BUILD) build/diveq_top_2_3=$(TOP_2_3_BUILD) \
                build/diveq_top_2_2=$(TOP_2_2_BUILD) build/eq_slice_2_0=$(SLICE_2_0_BUILD) \
                build/diveq_top_2_0=$(TOP_2_0_BUILD) build/signoff=$(SIGNOFF_OUT)
else ifeq ($(HANDOFF_RELEASE),2.2)
HANDOFF_SLICE_SIGNOFF = $(SIGNOFF_OUT)/$(SLICE_2_2_SIGNOFF)
HANDOFF_SLICE_BUILD   = $(SLICE_2_2_BUILD)
HANDOFF_TOP_SIGNOFF   = $(SIGNOFF_OUT)/$(TOP_2_2_SIGNOFF)
HANDOFF_TOP_GDS       = $(TOP_2_2_BUILD)/diveq_top.gds
HANDOFF_SLICE_SDC     = constraints/eq_slice_2_2
HANDOFF_TOP_SDC       = constraints/diveq_top_2_2
HANDOFF_FIFO          = $(TOP_2_0_FIFO)
HANDOFF_LIBERTY       = eq_slice diveq_top
HANDOFF_CLEAN         = --clean

# The sign-off records and the slice's view stamp name the folders of the
# sign-off configurations. Each is looked up where its variable puts it now,
# so that a copy of a run can be handed off. The records of 2.2 also name
# the routed 2.0 levels, the start of each level's frozen check.
HANDOFF_MOVED = build/eq_slice_2_2=$(SLICE_2_2_BUILD) build/diveq_top_2_2=$(TOP_2_2_BUILD) \
                build/eq_slice_2_0=$(SLICE_2_0_BUILD) build/diveq_top_2_0=$(TOP_2_0_BUILD) build/signoff=$(SIGNOFF_OUT)
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_SLICE_SIGNOFF = $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF)
HANDOFF_SLICE_BUILD   = $(SLICE_2_0_BUILD)
HANDOFF_TOP_SIGNOFF   = $(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF)
HANDOFF_TOP_GDS       = $(TOP_2_0_BUILD)/diveq_top.gds
HANDOFF_SLICE_SDC     = constraints/eq_slice_2_0
HANDOFF_TOP_SDC       = constraints/diveq_top_2_0
HANDOFF_FIFO          = $(TOP_2_0_FIFO)
HANDOFF_LIBERTY       = eq_slice diveq_top
HANDOFF_CLEAN         = --clean
HANDOFF_MOVED         = build/eq_slice_2_0=$(SLICE_2_0_BUILD) build/diveq_top_2_0=$(TOP_2_0_BUILD) \
                        build/signoff=$(SIGNOFF_OUT)
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_SLICE_SIGNOFF = $(SIGNOFF_OUT)/eq_slice_full
HANDOFF_SLICE_BUILD   = $(SLICE_BUILD)
HANDOFF_TOP_SIGNOFF   = $(SIGNOFF_OUT)/diveq_top
HANDOFF_TOP_GDS       = $(TOP_GDS)
endif
HANDOFF_SLICE_VIEWS   = $(HANDOFF_SLICE_BUILD)/abstract
HANDOFF_REPORTS       = $(HANDOFF_SLICE_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json

HANDOFF_CORNERS   = slow typ fast
HANDOFF_MODES     = func shift
HANDOFF_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3

# Corners of the cells and the sign-off's parasitics. The kit has no SRAM
# view at -40 C, so the fast corner takes the -55 C one.
HANDOFF_KIT_slow  = slow_1p08V_125C
HANDOFF_KIT_typ   = typ_1p20V_25C
HANDOFF_KIT_fast  = fast_1p32V_m40C
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ  = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C

handoff_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_KIT_$(1)).lib
handoff_sram  = $(SRAM_VIEWS)/lib/$(1)_$(HANDOFF_SRAM_$(2)).lib
handoff_spef  = $(1)/parasitics/$(HANDOFF_KIT_$(2)).spef

# The top's sessions read the slice views that its sign-off read, but for
# its timing views, which read those of the hand-off.
HANDOFF_SLICE_LEFS = $(TECH_LEF) $(SLICE_LEFS)
HANDOFF_TOP_LEFS   = $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(HANDOFF_FIFO).lef $(HANDOFF_SLICE_VIEWS)/eq_slice.lef
handoff_slice_libs = $(call handoff_cells,$(1)) $(call handoff_sram,$(SLICE_SRAM),$(1))
handoff_top_libs   = $(call handoff_cells,$(1)) $(call handoff_sram,$(HANDOFF_FIFO),$(1)) $(HANDOFF_SLICE_VIEWS)/eq_slice_$(1).lib
handoff_view_libs  = $(call handoff_cells,$(1)) $(call handoff_sram,$(HANDOFF_FIFO),$(1)) $(HANDOFF)/eq_slice_$(1).lib
handoff_flat_libs  = $(call handoff_slice_libs,$(1)) $(call handoff_sram,$(HANDOFF_FIFO),$(1))

# Sources of the files that are handed off as they are
HANDOFF_SOURCE_eq_slice.gds  = $(HANDOFF_SLICE_BUILD)/signoff/eq_slice.gds
HANDOFF_SOURCE_eq_slice.v    = $(HANDOFF_SLICE_SIGNOFF)/layout/final.v
HANDOFF_SOURCE_diveq_top.gds = $(HANDOFF_TOP_GDS)
HANDOFF_SOURCE_diveq_top.v   = $(HANDOFF_TOP_SIGNOFF)/layout/final.v

HANDOFF_INPUTS = $(HANDOFF_REPORTS) \
                 $(foreach name,$(HANDOFF_COPIES),$(HANDOFF_SOURCE_$(name))) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(HANDOFF_SLICE_SIGNOFF),$(corner)) \
                     $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(corner))) \
                 $(HANDOFF_SLICE_SIGNOFF)/layout/final.def $(HANDOFF_TOP_SIGNOFF)/layout/final.def \
                 $(HANDOFF_SLICE_VIEWS)/routed.stamp $(HANDOFF_SLICE_VIEWS)/eq_slice.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/eq_slice_$(corner).lib)

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

HANDOFF_COPIES = eq_slice.gds eq_slice.v diveq_top.gds diveq_top.v
HANDOFF_FILES  = $(HANDOFF_COPIES) eq_slice.lef diveq_top.lef diveq_top_flat.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(HANDOFF_LIBERTY),$(level)_$(corner).lib) \
                     eq_slice_$(corner).spef diveq_top_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),eq_slice_$(mode).sdc diveq_top_$(mode).sdc)

HANDOFF_STAMP = $(HANDOFF_WORK)/signoff.stamp

handoff: $(HANDOFF)/manifest.txt
	@ls -l $(HANDOFF) | tail -n +2

# The inputs are checked against the sign-off records on every call, and
# their hashes rewrite the stamp only when they change. No input is a
# prerequisite here, so a missing one stops the hand-off and never starts a
# layout rule.
$(HANDOFF_STAMP): FORCE
	@$(if $(HANDOFF_SLICE_SIGNOFF),,echo "handoff: HANDOFF_RELEASE is 2.4, 2.3, 2.2, 2.0 or 1.0, not $(HANDOFF_RELEASE)"; exit 1)
	@for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "handoff: $$file is missing; make signoff writes it"; exit 1; }; \
	done
	@python3 flow/handoff/signed_off.py $(HANDOFF_CLEAN) $(addprefix --moved ,$(HANDOFF_MOVED)) \
	    $(addprefix --report ,$(HANDOFF_REPORTS)) --same $(HANDOFF_SOURCE_eq_slice.gds) $(HANDOFF_SLICE_BUILD)/eq_slice.gds \
	    --stamp $(HANDOFF_SLICE_VIEWS)/routed.stamp $(HANDOFF_SLICE_BUILD)/final.def $(HANDOFF_SLICE_BUILD)/signoff/final.def
	$(call write_stamp,$(HANDOFF_INPUTS),$(HANDOFF_RELEASE) $(HANDOFF_CORNERS) $(HANDOFF_MODES))
	@mkdir -p $(HANDOFF)

# Files as the sign-off left them
$(addprefix $(HANDOFF)/,$(HANDOFF_COPIES)): $(HANDOFF_STAMP)
	cp $(HANDOFF_SOURCE_$(@F)) $@

$(HANDOFF)/eq_slice_%.spef: $(HANDOFF_STAMP)
	cp $(call handoff_spef,$(HANDOFF_SLICE_SIGNOFF),$*) $@

$(HANDOFF)/diveq_top_%.spef: $(HANDOFF_STAMP)
	cp $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$*) $@

# ----------------------------------------------------------------------------
# Views written from the signed-off layouts
# ----------------------------------------------------------------------------

# $(call handoff_session,SCRIPT,LOG) runs a session. If it fails, the end of
# its log is shown and its part-written target removed.
handoff_session = $(handoff_layout) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
                  || { rm -f $@; tail -20 $(HANDOFF_WORK)/$(2).log; false; }

$(HANDOFF)/eq_slice.lef: $(HANDOFF_STAMP) flow/handoff/abstract.tcl
	HANDOFF_LEFS='$(HANDOFF_SLICE_LEFS)' HANDOFF_DEF=$(HANDOFF_SLICE_SIGNOFF)/layout/final.def HANDOFF_OUT=$@ \
	    $(call handoff_session,flow/handoff/abstract.tcl,eq_slice_abstract)

$(HANDOFF)/diveq_top.lef: $(HANDOFF_STAMP) flow/handoff/abstract.tcl
	HANDOFF_LEFS='$(HANDOFF_TOP_LEFS)' HANDOFF_DEF=$(HANDOFF_TOP_SIGNOFF)/layout/final.def HANDOFF_OUT=$@ \
	    $(call handoff_session,flow/handoff/abstract.tcl,diveq_top_abstract)

# Timing views, one session a corner, from the constraints of the views
$(HANDOFF)/eq_slice_%.lib: $(HANDOFF_STAMP) flow/handoff/timing_model.tcl $(HANDOFF_SLICE_SDC)_views.sdc \
                           $(HANDOFF_SLICE_SDC).sdc
	HANDOFF_LIBRARY=eq_slice_$* HANDOFF_LEFS='$(HANDOFF_SLICE_LEFS)' \
	    HANDOFF_LIBS='$(call handoff_slice_libs,$*)' HANDOFF_DEF=$(HANDOFF_SLICE_SIGNOFF)/layout/final.def \
	    HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_SLICE_SIGNOFF),$*) HANDOFF_SDC=$(HANDOFF_SLICE_SDC)_views.sdc \
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@ \
	    $(call handoff_session,flow/handoff/timing_model.tcl,eq_slice_$*)

$(HANDOFF)/diveq_top_%.lib: $(HANDOFF_STAMP) $(HANDOFF)/eq_slice_%.lib flow/handoff/timing_model.tcl \
                            $(HANDOFF_TOP_SDC)_views.sdc $(HANDOFF_TOP_SDC).sdc
	HANDOFF_LIBRARY=diveq_top_$* HANDOFF_LEFS='$(HANDOFF_TOP_LEFS)' \
	    HANDOFF_LIBS='$(call handoff_view_libs,$*)' HANDOFF_DEF=$(HANDOFF_TOP_SIGNOFF)/layout/final.def \
	    HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$*) HANDOFF_SDC=$(HANDOFF_TOP_SDC)_views.sdc \
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@ \
	    $(call handoff_session,flow/handoff/timing_model.tcl,diveq_top_$*)

# Each level's views against each other, since a session that loads more
# than one corner writes the fast view with slow delays
$(HANDOFF_WORK)/corners_%.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).lib) flow/handoff/corners.py
	python3 flow/handoff/corners.py --level $* $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(HANDOFF)/$*_$(corner).lib) \
	    --out $@

# Constraints of each mode, with every corner loaded
handoff_corners = HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
                  $(foreach corner,$(HANDOFF_CORNERS), \
                      HANDOFF_LIBS_$(corner)='$(call handoff_$(1)_libs,$(corner))' \
                      HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(2),$(corner)))

# The writer drops comments, so the reason of each multicycle path is taken
# over from the project's constraints.
$(HANDOFF)/eq_slice_%.sdc: $(HANDOFF_STAMP) flow/handoff/constraints.tcl flow/handoff/exception_reasons.py \
                           $(HANDOFF_SLICE_SDC)_%.sdc $(HANDOFF_SLICE_SDC).sdc
	$(call handoff_corners,slice,$(HANDOFF_SLICE_SIGNOFF)) HANDOFF_LEFS='$(HANDOFF_SLICE_LEFS)' \
	    HANDOFF_DEF=$(HANDOFF_SLICE_SIGNOFF)/layout/final.def HANDOFF_SDC=$(HANDOFF_SLICE_SDC)_$*.sdc HANDOFF_OUT=$@ \
	    $(call handoff_session,flow/handoff/constraints.tcl,eq_slice_$*)
	python3 flow/handoff/exception_reasons.py --source $(HANDOFF_SLICE_SDC)_$*.sdc --sdc $@ || { rm -f $@; false; }

$(HANDOFF)/diveq_top_%.sdc: $(HANDOFF_STAMP) flow/handoff/constraints.tcl flow/handoff/exception_reasons.py \
                            $(HANDOFF_TOP_SDC)_%.sdc $(HANDOFF_TOP_SDC).sdc
	$(call handoff_corners,top,$(HANDOFF_TOP_SIGNOFF)) HANDOFF_LEFS='$(HANDOFF_TOP_LEFS)' \
	    HANDOFF_DEF=$(HANDOFF_TOP_SIGNOFF)/layout/final.def HANDOFF_SDC=$(HANDOFF_TOP_SDC)_$*.sdc HANDOFF_OUT=$@ \
	    $(call handoff_session,flow/handoff/constraints.tcl,diveq_top_$*)
	python3 flow/handoff/exception_reasons.py --source $(HANDOFF_TOP_SDC)_$*.sdc --sdc $@ || { rm -f $@; false; }

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

# The top's netlist with the slice module that its four instances use
$(HANDOFF)/diveq_top_flat.v: $(HANDOFF)/eq_slice.v $(HANDOFF)/diveq_top.v
	@if grep -q '^module eq_slice\b' $(HANDOFF)/diveq_top.v; then \
	    echo "handoff: the top's netlist holds a module eq_slice of its own"; exit 1; \
	fi
	cat $^ > $@.new && mv $@.new $@

# Each mode's constraints on the flat netlist with the parasitics of every
# instance, read as the integration notes describe it
$(HANDOFF_WORK)/flat_%.txt: $(HANDOFF)/diveq_top_flat.v $(HANDOFF)/diveq_top_%.sdc $(HANDOFF)/eq_slice_slow.spef \
                            $(HANDOFF)/diveq_top_slow.spef flow/handoff/flat_netlist.tcl
	HANDOFF_LIBS='$(call handoff_flat_libs,slow)' HANDOFF_NETLIST=$< HANDOFF_INSTANCES='$(HANDOFF_INSTANCES)' \
	    HANDOFF_TOP_SPEF=$(HANDOFF)/diveq_top_slow.spef HANDOFF_SLICE_SPEF=$(HANDOFF)/eq_slice_slow.spef \
	    HANDOFF_SDC=$(HANDOFF)/diveq_top_$*.sdc \
	    $(call handoff_session,flow/handoff/flat_netlist.tcl,flat_$*)
	grep '^flat ' $(HANDOFF_WORK)/flat_$*.log > $@.new && mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# Rewritten on every call, since the commit and the work tree can change
# while the files stay.
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) \
                         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/flat_$(mode).txt) \
                         $(foreach level,$(HANDOFF_LIBERTY),$(HANDOFF_WORK)/corners_$(level).txt) FORCE
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --out $@ --release $(HANDOFF_RELEASE) $(HANDOFF_CLEAN) \
	    $(addprefix --report ,$(HANDOFF_REPORTS)) \
	    $(HANDOFF_FILES)
