# ============================================================================
# synth.tcl : synthesis of one level to a flat netlist
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first Liberty file sets the units.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep the names and values of the RTL so that the register-level
# checks against the RTL can pair them. This costs about 5% more cells.
set_register_policy keep
set_keep_registers

# A register may otherwise hold the complement of its RTL value.
set_design_rules -same_polarity

# The clock gates that the RTL instantiates stay, and no others are inferred.
set_clock_gating -off

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# The constraints may source files from these folders only.
set sdc_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# A level may ask for a longer search (SYNTH_EFFORT), which maps the same
# logic into less area.
if {$::env(SYNTH_EFFORT) ne ""} {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages
}
write_netlist $out_dir/$top.v

report_results
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
