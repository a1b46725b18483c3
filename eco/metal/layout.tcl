# ============================================================================
# layout.tcl : metal-only patch of the routed top on its spares
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $::env(TOP_FLOW_DIR)]
source $flow_dir/config.tcl
source $flow_dir/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(START_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# A later release may set the sign-off's parasitics in place of the
# platform's, with a procedure that extracts each corner as the sign-off does.
if {[info exists ::env(PARASITICS_SCRIPT)]} {
    source $::env(PARASITICS_SCRIPT)
}

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set summary $results/eco_summary.txt
file delete $summary

# The Liberty fanout limit, which every net that the patch loads must keep
set max_fanout 8

set tie_max_loads [exec python3 -c {
import json, sys
print(json.load(open(sys.argv[1]))["tie"]["max_loads"])
} $::env(SPARE_PLAN)]

proc note {text} {
    global summary
    puts $text
    set file [open $summary a]
    puts $file $text
    close $file
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Every instance of the start with its master, place, orientation and
# status, so that the end can show that the base layers are unchanged
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Wire length of every net, to count the nets that the router changed
proc wire_lengths {} {
    global block
    set lengths [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set lengths [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
    }
    return $lengths
}
set start_lengths [wire_lengths]

# Worst slack on extracted wires, with the functional constraints
proc slack_figures {stage} {
    global platform_dir results
    if {[llength [info procs extract_corners]]} {
        extract_corners $results/eco_[string map {" " _ , ""} [string tolower $stage]].spef
    } else {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    }
    with_output_to_variable setup { report_worst_slack -max -digits 3 }
    with_output_to_variable hold { report_worst_slack -min -digits 3 }
    with_output_to_variable total { report_tns -max -digits 3 }
    regexp -line {^worst slack.*$} $setup setup
    regexp -line {^worst slack.*$} $hold hold
    regexp -line {^tns.*$} $total total
    note "$stage: $setup, $total, [sta::endpoint_violation_count max] setup endpoints failing, $hold (functional constraints, both corners)"
}
slack_figures "Start"

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

source [file join $script_dir patch_nets.tcl]

# ----------------------------------------------------------------------------
# Gates of the old cones
# ----------------------------------------------------------------------------

# A gate of the old cones that drives nothing now is cut from them and its
# inputs are tied low at the nearest island, so it becomes a spare. Antenna
# diodes do not count as loads, and a net that keeps one keeps its driver,
# so that no diode floats.
proc loads {net} {
    global antenna_cell
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            incr count
        }
    }
    return $count
}

set retired {}
set freed {}
set queue [dict keys $touched]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net] > 0 || [string match spare_i* [$net getName]]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || $driver in $retired} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getName] in {sg13g2_tielo sg13g2_tiehi}} continue
    set outputs_free 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} continue
    set island -
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set input [$iterm getNet]
        touch $input
        $iterm disconnect
        set tie [nearest_tie $iterm lo]
        $iterm connect $tie
        touch $tie
        regexp {^spare_i(\d\d)_} [$tie getName] -> island
        lappend queue [$input getName]
    }
    lappend freed [list [$driver getName] [$master getName] $island]
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL"} continue
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            $iterm disconnect
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    lappend retired $driver
}
note "Gates of the old cones cut free and tied low: [llength $retired]"
set file [open $results/freed.tsv w]
puts $file [join {instance master island} \t]
foreach entry $freed {
    puts $file [join $entry \t]
}
close $file

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# The wires of every net whose pins changed are removed, so that the router
# connects them again. Every other net, clock nets too, is held under
# do-not-touch while the router works, so that it keeps its wires and no
# wire makes way for the changed nets.
proc route_changed {names} {
    global block results
    set dropped 0
    set changed [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set changed $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1 {*}$::env(ROUTE_OPTIONS)
    foreach net $held {
        $net setDoNotTouch 0
    }
    return $dropped
}

set dropped [route_changed [dict keys $touched]]
note "Nets whose pins changed: [dict size $touched], wires removed on $dropped"
slack_figures "Routed, no buffers"

# ----------------------------------------------------------------------------
# Spare buffers on long nets
# ----------------------------------------------------------------------------

# Each changed net goes to the planner with its pins and the setup slack at
# each, timed on the extracted wires of the first route. Antenna diodes stay
# where they are, and tie nets and nets with a port are left out.
set dbu [$block getDbUnitsPerMicron]
set file [open $results/buffer_nets.tsv w]
puts $file [join {net role instance pin master x y slack} \t]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[regexp {^spare_i\d\d_(lo|hi)_\d+$} $name]} continue
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $antenna_cell} continue
        if {[$iterm isOutputSignal]} {
            set role driver
        } elseif {[$iterm isInputSignal]} {
            set role load
        } else {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            set slack -
        }
        lassign [pin_xy $iterm] x y
        puts $file [join [list $name $role [$inst getName] [[$iterm getMTerm] getName] $master \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] $slack] \t]
    }
}
close $file

# Free spares of the kinds that serve as buffers, whose inputs are all still
# on tie nets of their island. A multiplexer keeps its select and A1 tied
# low, so that it passes A0 on.
set buffer_inputs {buf A buf8 A mux2 A0}
set file [open $results/buffer_spares.tsv w]
puts $file [join {instance master input output x y} \t]
foreach inst [$block getInsts] {
    if {$inst in $used_spares || ![regexp {^spare_i\d\d_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
    if {$kind ni $::env(BUFFER_KINDS)} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![regexp {^spare_i\d\d_lo_\d+$} [[$iterm getNet] getName]])} {
            set tied 0
        }
    }
    if {!$tied} continue
    set input [dict get $buffer_inputs $kind]
    lassign [pin_xy [$inst findITerm $input]] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $input X \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
}
close $file

exec python3 [file join $script_dir buffer_nets.py] --nets $results/buffer_nets.tsv \
    --buffers $results/buffer_spares.tsv {*}[concat {*}[lmap lib $lib_files(slow) {list --liberty $lib}]] \
    --rc $platform_dir/setRC.tcl --share $::env(BUFFER_SLEW_SHARE) \
    --out $results/buffers.tsv --tcl $results/buffer_patch.tcl > $results/buffers.log

# A buffer's input leaves its tie net for the driver's net, and the far
# loads move to its output.
proc spare_buffer {name input_pin output_pin net_name output_name loads} {
    global block
    set inst [spare_cell $name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: net $net_name of buffer $name is not in the layout"
    }
    set input [$inst findITerm $input_pin]
    if {![string match spare_i*_lo_* [[$input getNet] getName]]} {
        error "patch: input $input_pin of buffer $name is not on a tie net"
    }
    touch [$input getNet]
    $input disconnect
    $input connect $net
    set output [odb::dbNet_create $block $output_name]
    if {$output eq "NULL"} {
        error "patch: net $output_name exists already"
    }
    [$inst findITerm $output_pin] connect $output
    foreach load $loads {
        lassign $load load_name pin
        set iterm [[$block findInst $load_name] findITerm $pin]
        if {[$iterm getNet] ne $net} {
            error "patch: $load_name/$pin is not on net $net_name"
        }
        $iterm disconnect
        $iterm connect $output
    }
    touch $net
    touch $output
}

# The nets that the buffers change are routed again, and only those.
set buffers_before [llength $used_spares]
set routed  $touched
set touched [dict create]
global_route -start_incremental
source $results/buffer_patch.tcl
set dropped [route_changed [dict keys $touched]]
check_antennas -report_file $results/eco_antenna.rpt
set file [open $results/buffers.log]
foreach line [split [read $file] \n] {
    if {[regexp {^(Edge limit|Nets|Buffered|Left as they are)} $line]} {
        note $line
    }
}
close $file
note "Spare buffers on long nets: [expr {[llength $used_spares] - $buffers_before}], spares used in all: [llength $used_spares]"
note "Nets whose pins the buffers changed: [dict size $touched], wires removed on $dropped"
note "Nets whose pins changed in all: [dict size [dict merge $routed $touched]]"

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# No instance may be added, removed, moved, turned, resized or given another
# status: the change lies in the metal and via layers alone.
set changes [open $results/eco_changes.txt w]
puts $changes [join {change cell master} \t]
set counts [dict create added 0 removed 0 moved 0 resized 0]
set final_cells [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} {
        puts $changes [join [list added $name $master] \t]
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y orient status
    if {$start_master ne $master} {
        puts $changes [join [list resized $name $master] \t]
        dict incr counts resized
    }
    if {[list $x $y $orient $status] ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        puts $changes [join [list moved $name $master] \t]
        dict incr counts moved
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $final_cells $name]} {
        puts $changes [join [list removed $name [lindex $entry 0]] \t]
        dict incr counts removed
    }
}
close $changes
note [format "Cells added %d, removed %d, moved %d, resized %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized]]

set rerouted 0
set final_lengths [wire_lengths]
dict for {name length} $final_lengths {
    if {![dict exists $start_lengths $name] || [dict get $start_lengths $name] != $length} {
        incr rerouted
    }
}
note "Nets whose wire length changed: $rerouted"

write_def     $results/routed.def
write_verilog $results/routed.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

slack_figures "Patched"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $results/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/eco_timing.txt

if {[dict get $counts added] + [dict get $counts removed] + [dict get $counts moved] + [dict get $counts resized]} {
    error "patch: the base layers changed, see $results/eco_changes.txt"
}
