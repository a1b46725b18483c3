# ============================================================================
# power_estimate.tcl : workload power of a placed or routed layout
# ============================================================================

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
if {$::env(POWER_STEP) eq "power"} {
    foreach library $::env(POWER_LIBS) {
        read_liberty $library
    }
}
read_def $::env(POWER_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist for the simulator
# ----------------------------------------------------------------------------

# Cells with no signal pin (fill, taps, decaps) have no model to simulate.
if {$::env(POWER_STEP) eq "netlist"} {
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "NETLIST [llength [$block getInsts]] instances, $::env(POWER_NETLIST)"
    exit 0
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

source $::env(POWER_SDC)
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
}

# Before the tree is built one gate or port drives each clock net, and its
# slew of several nanoseconds would corrupt both the internal power and the
# activity that the timer derives on those nets. Every pin of a clock net
# gets the mean slew that a built tree gave the flip-flops instead. The
# tree's own power is still missing there.
set clock_buffers [llength [get_cells -quiet clkbuf_*]]
if {$clock_buffers > 0} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
    set clock_nets [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set clock_pins [get_pins -of_objects [get_nets [dict keys $clock_nets]]]
    set_assigned_transition $::env(POWER_CLOCK_SLEW) $clock_pins
    puts "CLOCK NETS [dict size $clock_nets] with [llength $clock_pins] pins at $::env(POWER_CLOCK_SLEW) ns"
}
puts "CLOCK BUFFERS $clock_buffers"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# A pin that the dump missed falls back to a guess of the timer, which would
# make a gated clock toggle every cycle. They are counted and listed. The
# free-running clock trees are expected there, and so are the data outputs of
# the SRAMs, whose bus ports the dump reader leaves out. Only the switching of
# those nets is lost (a few tens of microwatts on the slice).
set missed [open $::env(POWER_OUT)/unannotated.txt w]
set rates [open $::env(POWER_OUT)/activity.tsv w]
puts $rates [join {pin toggle_rate duty origin} \t]
set outputs 0
set guessed 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lassign [get_property $pin activity] rate duty origin
        puts $rates [join [list $name.[get_property $pin lib_pin_name] $rate $duty $origin] \t]
        if {[get_property $pin direction] ne "output"} continue
        incr outputs
        if {$origin ni {vcd user}} {
            puts $missed "[get_full_name $pin] $origin"
            if {!$macro && ($origin ne "clock" || [string match *lgcp* [get_property $inst ref_name]])} {
                incr guessed
            }
        }
    }
}
close $rates
close $missed
puts "UNANNOTATED $guessed of $outputs output pins, free clocks and SRAM outputs aside"

# More than one percent of guessed pins means that names differ between the
# dump and the layout, so the estimate stops there.
if {$guessed > 0.01 * $outputs} {
    puts "Error: $guessed output pins have no activity from $::env(POWER_VCD)"
    exit 1
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 6 > $::env(POWER_OUT)/power.rpt

set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts "POWER ESTIMATE WRITTEN $::env(POWER_OUT)"
