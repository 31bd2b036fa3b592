# Placement

source flow/common.tcl
load_stage pdn func

# Keep plain flip-flops and the clock gates out of repair
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Place the revision pairs side by side under the register port
# The two tie cells of a pair abut, so that a later revision changes only the Metal1 to Metal2 connection
# beside them. They are fixed and kept out of tie repair, which would give each load a tie cell of its own.
set block [ord::get_db_block]
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {tie_high tie_low} {
        set inst [$block findInst "regs.revision.g_bit\[$bit\].$side"]
        if {$inst eq "NULL"} {
            error "place: revision bit $bit has no $side cell"
        }
        lappend pairs $inst
    }
}
set read_pins [lmap port [get_ports s_axil_rdata*] {$block findBTerm [get_full_name $port]}]
set pin_x 0
foreach bterm $read_pins {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pin_x [expr {$pin_x / [llength $read_pins]}]
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set span 0
foreach inst $pairs {
    incr span [[$inst getMaster] getWidth]
}
incr span [expr {7 * 2 * $site}]
set core_top [[$block getCoreArea] yMax]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set start [expr {$pin_x - $span / 2}]
set placed 0
foreach row [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box yMin] > $core_top - 4 * $row_height || [$box xMin] > $start || [$box xMax] < $start + $span} {
        continue
    }
    set x [expr {[$box xMin] + ($start - [$box xMin]) / $site * $site}]
    foreach {high low} $pairs {
        foreach inst [list $high $low] {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
            incr x [[$inst getMaster] getWidth]
        }
        incr x [expr {2 * $site}]
    }
    set placed 1
    puts [format "place: revision pairs at (%.2f, %.2f)" [microns $start] [microns [$box yMin]]]
    break
}
if {!$placed} {
    error "place: no row under the register port holds the revision pairs"
}

# Give each tie load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Buffer the ports
buffer_ports

# Place each SRAM's read registers in rows just outside its pin halo, in line with their pins
# Read data leaves the macros late in the cycle, so these registers must lie within about 50 um of the pins.
# They are fixed before global placement, which otherwise pulls them toward the logic that they feed.
# Registers behind a clock gate hold their data between reads, and are left to the placer.
proc gated_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return 1
        }
    }
    return 0
}

proc read_register {iterm} {
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL" && ![gated_clock $inst]} {
            lassign [$iterm getAvgXY] - x y
            return [list $inst $x $y]
        }
    }
    return {}
}

proc place_read_registers {macro} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round(0.48 * $dbu)}]
    set pin_halo [expr {round(10.0 * $dbu)}]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match *DOUT* [[$iterm getMTerm] getName]]} {
            set register [read_register $iterm]
            if {[llength $register]} {
                lappend registers $register
            }
        }
    }
    if {![llength $registers]} {
        puts "place: no plain read registers at [$macro getName]"
        return
    }
    set registers [lsort -integer -index 1 $registers]

    # Take the three rows nearest the pin edge
    set box [$macro getBBox]
    set pins_above [expr {2 * [lindex $registers 0 2] > [$box yMin] + [$box yMax]}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
            continue
        }
        if {$pins_above} {
            set gap [expr {[$row_box yMin] - [$box yMax] - $pin_halo}]
        } else {
            set gap [expr {[$box yMin] - $pin_halo - [$row_box yMax]}]
        }
        if {$gap >= 0} {
            lappend rows [list $gap [$row_box yMin] [$row getOrient]]
        }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 2]

    # Put each register in the row where it lands nearest its pin
    set origin [$box xMin]
    set cursors [lrepeat [llength $rows] $origin]
    foreach entry $registers {
        lassign $entry inst pin_x
        set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
        set want [expr {$origin + ($pin_x - $width / 2 - $origin) / $site * $site}]
        set best 0
        for {set index 1} {$index < [llength $cursors]} {incr index} {
            if {max([lindex $cursors $index], $want) < max([lindex $cursors $best], $want)} {
                set best $index
            }
        }
        set x [expr {max([lindex $cursors $best], $want)}]
        lassign [lindex $rows $best] - y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset cursors $best [expr {$x + $width}]
    }
    if {[tcl::mathfunc::max {*}$cursors] > [$box xMax]} {
        error "place: the read registers of [$macro getName] do not fit along its pin edge"
    }
    puts "place: [llength $registers] read registers of [$macro getName] at its pin edge"
}

# Keep cells out of both ends of each history channel
# Every wire between a history pair and the logic leaves the channel at its ends, between the SRAMs' halos,
# and on the gated netlist the first routes there were one track short. At 7.69 ns the west mouths still
# overflowed with 40 um kept free, and the west end keeps 80 um (runs G1 to Y80 in the record of R9).
proc lower_first {a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}
set west_end [expr {round(80.0 * [$block getDbUnitsPerMicron])}]
set east_end [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set channels {}
foreach {lower upper} [lsort -command lower_first [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    lappend channels [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    odb::dbBlockage_create $block [$low xMin] [$low yMax] [expr {[$low xMin] + $west_end}] [$high yMin]
    odb::dbBlockage_create $block [expr {[$low xMax] - $east_end}] [$low yMax] [$low xMax] [$high yMin]
}

foreach macro [insts_of_master RM_IHPSG13_*] {
    place_read_registers $macro
}

# Model the planned SRAM clock terms, and keep the clk_reg window's setup side
planned_sram_arrivals
clock_pair_setup_margin

# Place for timing and routes
# The placer judges congestion with the router's derated capacity, and spreads the cells where the routes
# crowd, mostly at the mouths of the SRAM channels. The gated netlist has fewer cells, which the placer packed
# more tightly around the history column at a density of 0.60, so the density is 0.55 and cells swell more
# steeply and further where the routes crowd.
routing_capacity
global_placement -timing_driven -routability_driven -density 0.55 \
    -routability_inflation_ratio_coef 3 -routability_max_inflation_ratio 5

# Legalize
# Legalizing moves some cells up to 200 um, out of the channel ends and pin halos, so the repairs come after it.
detailed_placement

# Move clock gates out of the history channels
# A gate that the placer leaves in a history channel while its registers lie outside it would carry its
# whole gated tree, on the ruled trunk layers, through the channel's ends, where Metal5 keeps only 15% of
# its tracks. Each such gate goes to the centre of its registers, and the repairs below mend its enable.
proc in_channel {x y} {
    foreach box $::channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set moved_gates 0
foreach gate [insts_of_master sg13g2_slgcp_*] {
    lassign [$gate getLocation] gate_x gate_y
    if {![in_channel $gate_x $gate_y]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {![in_channel $centre_x $centre_y]} {
        $gate setLocation $centre_x $centre_y
        incr moved_gates
        puts [format "place: %s moved out of a history channel to its %d registers, %.0f um" [$gate getName] \
            $count [microns [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]]]
    }
}
if {$moved_gates} {
    detailed_placement
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup against the planned clock terms
repair_timing -setup -skip_pin_swap

# Legalize the repairs
detailed_placement
check_placement -verbose

# Check that every cell and SRAM reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report the placed slack over both corners
estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage place
