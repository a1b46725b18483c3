# ============================================================================
# config.mk : layout settings of the equalizer slice
# ============================================================================

export DESIGN_NAME     = eq_slice
export DESIGN_NICKNAME = eq_slice
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_slice.sdc

# The SRAM views come from the kit. The flow's own copy of the Liberty gives
# A_DOUT a load limit of 6.4e-14 pF, which no net can meet.
export SRAM_CELL       = RM_IHPSG13_1P_64x64_c2_bm_bist
export SRAM_VIEWS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_CELL).lef

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_CELL).gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TARGET_UTILIZATION    = 52
export UTILIZATION_TOLERANCE = 1
export MACRO_HALO            = 10
export SRAM_CHANNEL          = 43
export SRAM_ORIENTATION      = R0
export PIN_LAYER             = Metal4
export PIN_PITCH             = 1.92

# The column runs from the north edge down. The banks that feed one
# multiplexer of the tap stream stand next to each other.
export SRAM_ORDER = u_taps.u_bank0_a.u_macro u_taps.u_bank1_a.u_macro \
                    u_taps.u_bank0_b.u_macro u_taps.u_bank1_b.u_macro

# The outline holds the synthesized cells at TARGET_UTILIZATION over the
# core less the SRAMs and their halos, the channels counted as placeable.
# The core is as high as the SRAM column. Rows left under the column would
# draw logic round its west end, so the spare height goes to the channels.
SLICE_OPEN_ROWS = 0

SLICE_OUTLINE_BOXES := $(shell python3 $(FLOW_SCRIPTS)/eq_slice/outline.py \
    --netlist $(SYNTH_NETLIST_FILES) \
    --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
    --lef $(SRAM_VIEWS)/lef/$(SRAM_CELL).lef \
    --sram $(SRAM_CELL) --site CoreSite --target $(TARGET_UTILIZATION) \
    --halo $(MACRO_HALO) --channel $(SRAM_CHANNEL) --open-rows $(SLICE_OPEN_ROWS) \
    --margin-x 4.80 --margin-y 7.56)

ifneq ($(words $(SLICE_OUTLINE_BOXES)),8)
$(error the slice outline could not be derived from $(SYNTH_NETLIST_FILES))
endif

export DIE_AREA  = $(wordlist 1,4,$(SLICE_OUTLINE_BOXES))
export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE_BOXES))

# Placed density ceilings by region: the routed run s09 of this outline
# placed its regions at up to 41.6% and the open area at 82.1%.
export DENSITY_CEILING_CHANNEL = 45
export DENSITY_CEILING_OPEN    = 85

# Cells that join two channels are packed to this share of their regions,
# since repair grows them by about a quarter.
export JOINED_REGION_FILL = 42

export MAKE_TRACKS         = $(FLOW_SCRIPTS)/common/make_tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/eq_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/eq_slice/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/eq_slice/pdn.tcl

# Metal1 holds the cell pins and the rails, and signals route on Metal2 to
# Metal5. Nothing of the slice but its supply straps lies above Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The channel floors count towards the starting utilization but are kept
# free for wires, so the logic east of the column is packed far above the
# target. The density follows from the placed netlist, with a tenth of the
# remaining room for spreading.
export PLACE_DENSITY_LB_ADDON = 0.10

# Timing-driven global placement strung long nets with chains of the
# smallest buffer (twelve in a row on one SRAM data select, 7.8 ns late).
# Repair after global placement buffers them as trees instead.
export GPL_TIMING_DRIVEN = 0

# The Liberty slew limit of 2.5 ns lets repair leave edges that take a third
# of the period. Repair works to 30% of each limit instead. At 40% two long
# nets from the update adders to the channel registers left repair at about
# 1 ns and reached 1.36 ns in the sign-off's slow extraction, which cost the
# worst path 2.8 ns (run s10).
export SLEW_MARGIN = 70
export CAP_MARGIN  = 20

export PRE_RESIZE_TCL        = $(FLOW_SCRIPTS)/eq_slice/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/common/place_repair.tcl

# Scan chains are stitched in placement order once the cells have places.
# Chain i runs on the i-th clock listed.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS     = core_clk core_clk core_clk core_clk ring_clk
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so no leaf cluster
# may have more sinks than that.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# The top balances its tree against the slice's insertion delay and holds
# flat skew to 0.8 ns, so the slice's own tree keeps its skew to 0.3 ns.
export CTS_MAX_SKEW = 0.3

# Port delays count from the mean clock arrival, which exists only once the
# tree is built. The constraints are read again before timing repair, from
# REPAIR_SDC, because the flow clears SDC_FILE after the floorplan.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/common/cts_repair.tcl
export REPAIR_SDC             = $(SDC_FILE)

# The SRAM inputs need about 0.1 ns of hold in hand to pass once the layout
# is extracted.
export HOLD_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Layer capacities are cut for global routing alone, after placement, so
# that the placer does not spread cells for them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/eq_slice/global_route.tcl

# Decap cells break Metal1 spacing (M1.b) in the kit's rules, so the gaps
# are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export SKIP_REPORT_METRICS = 1
