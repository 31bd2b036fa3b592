# Floorplan and scan check

set def_file $::env(CHECK_DEF)
set settings_file $::env(CHECK_SETTINGS)

# Targets
set target_utilization 52.0
set utilization_band 4.0
set target_aspect 1.6
set release_width 2602.56
set release_height 1629.18
set release_notch_x 1691.52
set release_notch_y 975.24
set notch_width_share 0.35
set notch_height_share 0.40
set shape_tolerance 0.01
set target_halo 40.0
set target_pin_halo 10.0
set target_history_channel 140.0
set target_back_halo 20.0
set target_history_rows 200.0
set target_bank_channel 160.0
set target_bank_gap 240.0
set edge_tolerance 5.0
set read_register_reach 50.0
set top_signal_layer Metal5
set supply_pin_layer TopMetal1

set failures 0
proc report {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Read the layout
puts "check: reading $def_file"
# Read the views
source flow/read_views.tcl
read_views
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $settings_file

proc um {value} {
    expr {double($value) / $::dbu}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc near {a b} {
    expr {abs($a - $b) <= 1.0}
}

# Read the die outline from the DEF, since the polygon is not reachable from Tcl in every version
set text [read [open $def_file]]
regexp {DIEAREA([^;]*);} $text -> die_text
set die_points [lmap value [regexp -all -inline {\-?\d+} $die_text] {um $value}]
set xs {}
set ys {}
foreach {x y} $die_points {
    lappend xs $x
    lappend ys $y
}
set die_left [tcl::mathfunc::min {*}$xs]
set die_right [tcl::mathfunc::max {*}$xs]
set die_bottom [tcl::mathfunc::min {*}$ys]
set die_top [tcl::mathfunc::max {*}$ys]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# Check the L shape and its notch
set vertex_count [expr {[llength $die_points] / 2}]
report outline_polygon [expr {$vertex_count == 6}] "DIEAREA has $vertex_count vertices (an L has 6)"
set notch_x $die_right
set notch_y $die_top
foreach {x y} $die_points {
    if {$x > $die_left && $x < $die_right} {
        set notch_x $x
    }
    if {$y > $die_bottom && $y < $die_top} {
        set notch_y $y
    }
}
set corner_free 1
foreach {x y} $die_points {
    if {[near $x $die_right] && [near $y $die_top]} {
        set corner_free 0
    }
}
set aspect [expr {$die_width / $die_height}]
set notch_width [expr {$die_right - $notch_x}]
set notch_height [expr {$die_top - $notch_y}]
report outline_aspect [expr {abs($aspect - $target_aspect) <= $shape_tolerance * $target_aspect}] \
    [format "bounding box %.2f x %.2f um, %.3f:1 (target %.1f:1)" $die_width $die_height $aspect $target_aspect]
report outline_notch [expr {$corner_free && $vertex_count == 6 \
    && abs($notch_width / $die_width - $notch_width_share) <= $shape_tolerance \
    && abs($notch_height / $die_height - $notch_height_share) <= $shape_tolerance}] \
    [format "northeast notch %.2f x %.2f um, %.3f of the width and %.3f of the height" \
        $notch_width $notch_height [expr {$notch_width / $die_width}] [expr {$notch_height / $die_height}]]
set notch [list $notch_x $notch_y $die_right $die_top]

# Take the L-shaped core that the flow laid, and check that it lies in the die and holds every row
set core_xs {}
set core_ys {}
foreach {x y} $core_polygon {
    lappend core_xs $x
    lappend core_ys $y
}
set core_left [tcl::mathfunc::min {*}$core_xs]
set core_right [tcl::mathfunc::max {*}$core_xs]
set core_bottom [tcl::mathfunc::min {*}$core_ys]
set core_top [tcl::mathfunc::max {*}$core_ys]
set core_notch_x $core_right
set core_notch_y $core_top
foreach {x y} $core_polygon {
    if {$x > $core_left && $x < $core_right} {
        set core_notch_x $x
    }
    if {$y > $core_bottom && $y < $core_top} {
        set core_notch_y $y
    }
}
set core_notch [list $core_notch_x $core_notch_y $core_right $core_top]
set core_area 0.0
set count [llength $core_polygon]
for {set i 0} {$i < $count} {incr i 2} {
    lassign [lrange $core_polygon $i [expr {$i + 1}]] x0 y0
    lassign [lrange [concat $core_polygon [lrange $core_polygon 0 1]] [expr {$i + 2}] [expr {$i + 3}]] x1 y1
    set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set core_area [expr {abs($core_area)}]
set stray_rows {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x0 < $core_left - 0.001 || $y0 < $core_bottom - 0.001 || $x1 > $core_right + 0.001 || $y1 > $core_top + 0.001 \
            || [overlaps [list $x0 $y0 $x1 $y1] $core_notch]} {
        lappend stray_rows [$row getName]
    }
}
report core_outline [expr {[llength $core_polygon] == 12 && $core_left >= $die_left && $core_bottom >= $die_bottom \
        && $core_right <= $die_right && $core_top <= $die_top && $core_notch_x <= $notch_x && $core_notch_y <= $notch_y \
        && [llength $stray_rows] == 0}] \
    [format "L core of %.0f um2 inside the die; rows outside it: %s" $core_area [lrange $stray_rows 0 4]]

# Sort the instances
set macros {}
set cells {}
set placed_all 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed_all 0
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
report placed $placed_all "[llength $cells] cells and [llength $macros] macros, every one placed: [expr {$placed_all ? "yes" : "no"}]"

# Check the utilization of the L-shaped core
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "cells %.0f um2 and macros %.0f um2 over an L core of %.0f um2: %.1f %% (target %.0f +- %.0f %%)" \
        $cell_area $macro_area $core_area $utilization $target_utilization $utilization_band]
report release_outline [expr {[near $die_width $release_width] && [near $die_height $release_height] \
        && [near $notch_x $release_notch_x] && [near $notch_y $release_notch_y]}] \
    [format "die %.2f x %.2f um with the notch corner at %.2f, %.2f (release 1.0: %s); the flow started at %.1f %%" \
        $die_width $die_height $notch_x $notch_y \
        [list $release_width $release_height $release_notch_x $release_notch_y] [expr {100.0 * $starting_utilization}]]

# Check that nothing of the block lies in the notch
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $notch]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch]} {
        lappend intruders [$row getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps [box_um $wire] $notch]} {
                lappend intruders "[$net getName] wire"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps [box_um $box] $notch]} {
                lappend intruders [$bterm getName]
            }
        }
    }
}
report notch_empty [expr {[llength $intruders] == 0}] \
    "[llength $intruders] objects in the notch [lrange $intruders 0 4]"

# Check the macros' orientation and halos
# Each SRAM has its signal pins on its master's bottom edge, which R0 leaves south and MX turns north.
set bad_orient {}
set bad_halo {}
set halo_boxes {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        lappend bad_orient "[$inst getName] $orient"
    }
    set halo_shape [$inst getTransformedHalo]
    if {$halo_shape eq "NULL"} {
        lappend bad_halo "[$inst getName] none"
        set halo_um {0 0 0 0}
    } else {
        set halo_um [box_um $halo_shape]
    }
    lassign $halo_um left bottom right top
    set pin_side [expr {$orient eq "MX" ? "top" : "bottom"}]
    set back_side [expr {$orient eq "MX" ? "bottom" : "top"}]
    set history_ram [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
    foreach side {left bottom right top} {
        set need [expr {$side eq $pin_side ? $target_pin_halo : $target_halo}]
        if {$history_ram && $side eq $back_side} {
            set need $target_back_halo
        }
        if {[set $side] < $need - 0.001} {
            lappend bad_halo "[$inst getName] $side [set $side]"
        }
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend halo_boxes $inst [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}
report macro_orientation [expr {[llength $bad_orient] == 0}] \
    "[llength $macros] macros, R0 or MX only; not so: [lrange $bad_orient 0 4]"
report macro_halo [expr {[llength $bad_halo] == 0}] \
    "halo at least $target_halo um, $target_pin_halo um on the pin edge, $target_back_halo um on a history RAM's back edge; short: [lrange $bad_halo 0 4]"
report halo_setting [expr {$halo >= $target_halo && $pin_halo >= $target_pin_halo}] \
    "the flow sets $halo um, $pin_halo um on the pin edge"

# Check that no cell or other macro enters a halo
set in_halo {}
foreach inst [$block getInsts] {
    set box [box_um [$inst getBBox]]
    foreach {macro halo_box} $halo_boxes {
        if {$macro ne $inst && [overlaps $box $halo_box]} {
            lappend in_halo "[$inst getName] in [$macro getName]"
        }
    }
}
report keepouts [expr {[llength $in_halo] == 0}] "[llength $in_halo] instances inside a macro halo [lrange $in_halo 0 2]"

# Check the macro regions
proc by_master {name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [list $inst {*}[box_um [$inst getBBox]]]
        }
    }
    lsort -real -index 2 $found
}
set history [by_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set banks [by_master RM_IHPSG13_1P_512x64_c2_bm_bist]
set fifo [by_master RM_IHPSG13_1P_256x64_c2_bm_bist]

set ok [expr {[llength $history] == 4}]
set detail "4 history RAMs in one column in the west arm above the bank rows, $target_history_rows um of rows to its west, the lowest facing south and the others facing $target_history_channel um channels"
set bank_top [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 4}]]
foreach entry $history {
    lassign $entry inst x0 y0 x1 y1
    if {$x1 + $target_halo > $notch_x || $y1 + $target_halo > $core_top + 0.001 || $y0 - $target_halo < $bank_top + $target_halo - 0.001
            || $x0 - $target_halo - $core_left < $target_history_rows - 0.001} {
        set ok 0
        append detail "; [$inst getName] out of its region"
    }
}
if {[llength $history] == 4} {
    lassign $history first second third fourth
    if {[[lindex $first 0] getOrient] ne "R0"} {
        set ok 0
        append detail "; [[lindex $first 0] getName] does not face south"
    }
    foreach {lower upper orients} [list $first $second {R0 R0} $third $fourth {MX R0}] {
        lassign $lower lower_inst - - - lower_top
        lassign $upper upper_inst - upper_bottom
        if {[list [$lower_inst getOrient] [$upper_inst getOrient]] ne $orients
                || $upper_bottom - $lower_top < $target_history_channel - 0.001} {
            set ok 0
            append detail "; the channel under [$upper_inst getName] is not $target_history_channel um with its pins facing it"
        }
    }
}
report history_rams $ok $detail

set ok [expr {[llength $banks] == 4}]
set detail "4 state banks as a 2 x 2 block against the south and east edges, facing across a $target_bank_channel um channel, $target_bank_gap um apart"
set lower_row [lrange $banks 0 1]
set upper_row [lrange $banks 2 3]
foreach entry $lower_row {
    lassign $entry inst x0 y0 x1 y1
    if {[$inst getOrient] ne "MX" || $y0 - $target_halo - $core_bottom > $edge_tolerance} {
        set ok 0
        append detail "; [$inst getName] is not in the lower row"
    }
}
foreach entry $upper_row {
    lassign $entry inst x0 y0 x1 y1
    if {[$inst getOrient] ne "R0" || $y0 - [lindex $lower_row 0 4] < $target_bank_channel - 0.001 || $y1 > $core_notch_y} {
        set ok 0
        append detail "; [$inst getName] is not in the upper row"
    }
}
foreach row [list $lower_row $upper_row] {
    set row [lsort -real -index 1 $row]
    if {[llength $row] == 2 && [lindex $row 1 1] - [lindex $row 0 3] < $target_bank_gap - 0.001} {
        set ok 0
        append detail "; [[lindex $row 0 0] getName] and [[lindex $row 1 0] getName] are closer than $target_bank_gap um"
    }
}
set east_edge [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 3}]]
if {$core_right - $east_edge - $target_halo > $edge_tolerance || $east_edge + $target_halo > $core_right + 0.001} {
    set ok 0
    append detail "; the block is not against the east edge"
}
report state_banks $ok $detail

set ok [expr {[llength $fifo] == 1}]
set detail "plot FIFO on the east bank column below the notch, pins facing north"
if {$ok} {
    lassign [lindex $fifo 0] inst x0 y0 x1 y1
    set bank_top [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 4}]]
    if {[$inst getOrient] ne "MX" || $y0 < $bank_top || $y1 > $core_notch_y || $x0 < $notch_x - $edge_tolerance - $target_halo} {
        set ok 0
        append detail "; [$inst getName] is out of its region"
    }
}
report plot_fifo $ok $detail

# Check that the SRAMs' plain read registers sit at their pins, through at most one buffer
# Read registers behind a clock gate hold their data between reads and are left to the placer.
proc behind_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return 1
        }
    }
    return 0
}

proc read_register_distance {iterm} {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set net [$iterm getNet]
    for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
        set next "NULL"
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$inst getMaster] eq [[$iterm getInst] getMaster] || ![$load isInputSignal]} {
                continue
            }
            if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
                if {[behind_gate $inst]} {
                    return {}
                }
                lassign [$load getAvgXY] - x y
                return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return {}
}
set far_registers {}
set register_count 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![string match *DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set distance [read_register_distance $iterm]
        if {$distance eq ""} {
            continue
        }
        incr register_count
        if {$distance > $read_register_reach} {
            lappend far_registers "[$inst getName]/[[$iterm getMTerm] getName] [format %.0f $distance]"
        }
    }
}
report read_registers [expr {$register_count > 0 && [llength $far_registers] == 0}] \
    "$register_count plain read registers, farther than $read_register_reach um from their pins: [llength $far_registers] [lrange $far_registers 0 2]"

# Check each pin group on its edge
proc pin_centre {bterm} {
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
proc on_side {side x y} {
    global die_left die_right die_top notch_x notch_y
    switch $side {
        west_upper { expr {$x - $die_left < 1.0 && $y > $notch_y} }
        east_below_notch { expr {$die_right - $x < 1.0 && $y < $notch_y} }
        notch_inner { expr {($notch_x - $x < 1.0 && $x <= $notch_x && $y > $notch_y) \
                            || ($notch_y - $y < 1.0 && $y <= $notch_y && $x > $notch_x)} }
        north_west_of_notch { expr {$die_top - $y < 1.0 && $x < $notch_x} }
    }
}
set groups {
    video {s_video_*} west_upper
    plot {m_plot_*} east_below_notch
    ssr {ssr_valid ssr_ready ssr_data*} notch_inner
    registers {s_axil_*} north_west_of_notch
    clocks_and_test {clk clk_reg ssr_clk rst_n ssr_rst_n scan_en test_mode scan_in* scan_out*} north_west_of_notch
}
set grouped {}
foreach {group patterns side} $groups {
    set count 0
    set stray {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        lappend grouped $name
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![on_side $side {*}[pin_centre $bterm]]} {
            lappend stray $name
        }
    }
    report pins_$group [expr {$count > 0 && [llength $stray] == 0}] \
        "$count pins on $side; elsewhere: [lrange $stray 0 4]"
}
set ungrouped {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        lappend ungrouped [$bterm getName]
    }
}
report pins_all_grouped [expr {[llength $ungrouped] == 0}] "signal pins in no group: [lrange $ungrouped 0 4]"

# Check that every flip-flop is a scan flip-flop
set flops 0
set plain {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
        continue
    }
    incr flops
    if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
        lappend plain "[$inst getName] [$master getName]"
    }
}
report scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flip-flops, [llength $plain] without scan: [lrange $plain 0 2]"

# Check the routing layers
set tech [$block getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set low_level [[$tech findLayer Metal1] getRoutingLevel]
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
report routing_layers [expr {$min_level >= $low_level && $max_level == $top_level}] \
    "signals set on $min_routing_layer to $max_routing_layer (allowed Metal1 to $top_signal_layer)"
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins "[$bterm getName] [$layer getName]"
            }
        }
    }
}
report signal_pin_layers [expr {[llength $high_pins] == 0}] "signal pins above $top_signal_layer: [lrange $high_pins 0 4]"
set supply_layers [lsort -unique $supply_pins]
report supply_pins [expr {$supply_layers eq $supply_pin_layer}] "VDD and VSS pins on: $supply_layers"
set top_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_wires
            }
        }
    }
}
report topmetal2_free [expr {$top_wires == 0}] "$top_wires supply shapes on TopMetal2"

puts "check: $failures failed"
if {$failures} {
    exit 1
}
exit 0
