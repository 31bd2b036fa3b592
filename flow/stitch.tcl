# Scan stitching

source flow/common.tcl
load_stage place func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set clocks {clk clk_reg ssr_clk}

# Trace each flop's clock
# A gated clock counts as its master. The net at the flop's clock pin is kept for the lockup latches.
set domain [dict create]
set clock_net [dict create]
foreach clock $clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master findMTerm SCD] ne "NULL"} {
                    dict set domain $inst $clock
                    dict set clock_net $inst $net
                    continue
                }
                if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
                    error "stitch: $clock reaches [$inst getName] ([$master getName]), which is no buffer or clock gate"
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
}

# Group the scan flops by clock
set members [dict create]
foreach clock $clocks {
    dict set members $clock {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    if {![dict exists $domain $inst]} {
        error "stitch: [$inst getName] is on none of the clocks $clocks"
    }
    dict lappend members [dict get $domain $inst] $inst
}
dict for {clock insts} $members {
    puts "stitch: $clock clocks [llength $insts] scan flops"
}

# Order flops in serpentine bands
set band_height 40.0
proc serpentine {insts} {
    global dbu band_height
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# Share chains among clock groups
# clk_reg is timed synchronous to clk, so the two may share a chain behind a lockup latch. ssr_clk keeps
# chains of its own, because a scan path between it and the others would be timed as an unbounded
# crossing in functional mode.
set groups {{clk_reg clk} {ssr_clk}}
set total [llength [concat {*}[dict values $members]]]
set shares {}
foreach group $groups {
    set count 0
    foreach clock $group {
        incr count [llength [dict get $members $clock]]
    }
    lappend shares [expr {max(1, round(double($chain_count) * $count / $total))}]
}
lset shares 0 [expr {$chain_count - [tcl::mathop::+ {*}[lrange $shares 1 end]]}]

# Keep synchronizers off chain ends
# A chain must not end on a synchronizer's first stage, so the nearest other flop is moved behind it.
proc first_stage {inst} {
    set name [$inst getName]
    expr {[string match *sync* $name] && [regexp {meta|stages\\?\[0\\?\]} $name]}
}
proc end_clear {flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} {
            return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        }
    }
    error "stitch: a chain holds nothing but synchronizer first stages"
}

# Cut each group into chains
set chain_flops {}
foreach group $groups share $shares {
    set line {}
    foreach clock $group {
        lappend line {*}[serpentine [dict get $members $clock]]
    }
    set start 0
    for {set part 1} {$part <= $share} {incr part} {
        set cut [expr {($part * [llength $line] + $share / 2) / $share}]
        lappend chain_flops [end_clear [lrange $line $start [expr {$cut - 1}]]]
        set start $cut
    }
}

# Make a named net
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "stitch: net $name exists already"
    }
    return $net
}

# Place a new cell beside another
proc new_cell {master_name name beside} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Find or make a Q net
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_q"]
        $iterm connect $net
    }
    return $net
}

# Add a lockup latch
# The latch is open while the launching clock is low and holds the bit through its high phase, so the
# next clock's flop takes it safely whatever the skew between the two trees.
proc lockup_latch {chain index flop} {
    set name scan_lockup_${chain}_$index
    set latch [new_cell sg13g2_dllrq_1 $name $flop]
    set tie [new_cell sg13g2_tiehi ${name}_tie $flop]
    set reset [new_net ${name}_reset_b]
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm RESET_B] connect $reset
    [$latch findITerm GATE_N] connect [dict get $::clock_net $flop]
    [$latch findITerm D] connect [q_net $flop]
    set out [new_net ${name}_q]
    [$latch findITerm Q] connect $out
    return [list $latch $out]
}

# Stitch the chains
set chains {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set previous_net [$in_port getNet]
    set previous ""
    set segments {}
    set segment {}
    foreach flop [lindex $chain_flops $chain] {
        set clock [dict get $domain $flop]
        if {$previous ne "" && $clock ne [dict get $domain $previous]} {
            lassign [lockup_latch $chain [incr latch_count] $previous] latch previous_net
            lappend segment [list [$latch getName] D Q]
            lappend segments [list [dict get $domain $previous] $segment]
            set segment {}
        }
        if {[[$flop findITerm SCD] getNet] ne "NULL"} {
            error "stitch: [$flop getName] has its scan input connected already"
        }
        [$flop findITerm SCD] connect $previous_net
        lappend segment [list [$flop getName] SCD Q]
        set previous_net [q_net $flop]
        set previous $flop
    }
    lappend segments [list [dict get $domain $previous] $segment]

    # Drive scan_out from the last bit
    set driver ""
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "stitch: scan_out\[$chain\] has no output buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    lappend chains $chain $segments
}
puts "stitch: $chain_count chains, $latch_count lockup latches"

# Buffer the scan inputs
# The buffers are set dont_touch, since later repairs would take them out again.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    insert_buffer -net "scan_in\[$chain\]" -buffer_cell sg13g2_buf_1 \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
set_dont_touch [get_cells scan_in_buffer_*]

# Buffer the test controls
# buffer_ports passes over ports under case analysis.
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch [get_cells {scan_en_buffer* test_mode_buffer*}]

# Write the scan chain view
set file [open $pnr_dir/ondes_plx.scan w]
puts $file "VERSION 5.8 ;"
puts $file "DESIGN ondes_plx ;"
puts $file "SCANCHAINS $chain_count ;"
foreach {chain segments} $chains {
    set length 0
    foreach {clock segment} [concat {*}$segments] {
        incr length [llength [lsearch -all -index 1 $segment SCD]]
    }
    puts $file "# chain $chain: $length flops, clocks [lmap entry $segments {lindex $entry 0}]"
    puts $file "- chain_$chain"
    puts $file "  + START PIN scan_in\[$chain\]"
    foreach {clock segment} [concat {*}$segments] {
        puts $file "  # $clock"
        puts $file "  + ORDERED"
        foreach entry $segment {
            lassign $entry name in out
            puts $file "    $name ( IN $in ) ( OUT $out )"
        }
    }
    puts $file "  + STOP PIN scan_out\[$chain\] ;"
}
puts $file "END SCANCHAINS"
puts $file "END DESIGN"
close $file

# Repair and legalize
# The test controls lose their case analysis for this repair. Repairs pass over constant nets, but the
# limits on slew and fanout still hold on them in both modes.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_check_types -max_fanout -violators

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage stitch
