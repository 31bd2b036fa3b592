# Spare cells

source flow/common.tcl
load_stage stitch func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Read the kinds of a group
set kinds {}
set file [open flow/spare_kinds.tsv]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name for kind $kind"
    }
    lappend kinds $kind $master
}
close $file
set tie_master [$db findMaster sg13g2_tielo]

# Keep groups 40 um from every SRAM
# The SRAM halos and the rows next to the pin edges belong to the read and write registers.
set keep_out {}
set clearance [expr {round(40.0 * $dbu)}]
foreach macro [insts_of_master RM_IHPSG13_*] {
    set box [$macro getBBox]
    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

set row_end [expr {round(20.0 * $dbu)}]
proc free_spot {x y} {
    global keep_out block row_end
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] + $row_end && $x <= [$box xMax] - $row_end} {
            return 1
        }
    }
    return 0
}

# Find the free spot nearest a point, within one pitch
proc nearest_free {x y} {
    global pitch dbu
    set step [expr {round(5.0 * $dbu)}]
    for {set reach 0} {$reach <= $pitch} {incr reach $step} {
        foreach {dx dy} [list 0 $reach 0 -$reach $reach 0 -$reach 0 $reach $reach -$reach $reach $reach -$reach -$reach -$reach] {
            if {[free_spot [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return {}
}

proc nearest_point {x y} {
    global points
    set nearest ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Lay the grid over the core
# A point that falls on an SRAM or its keep-out moves to the nearest free spot, and is dropped if another
# group already stands within a third of the pitch.
set pitch [expr {round(230.0 * $dbu)}]
set core [$block getCoreArea]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set spot [nearest_free $x $y]
        if {[llength $spot] && ([llength $points] == 0 || [nearest_point {*}$spot] >= $pitch / 3)} {
            lappend points $spot
        }
    }
}
set grid_count [llength $points]

# Add a group wherever a row lies out of reach
# Strips between an SRAM and the core edge can lie more than half a pitch from every grid point.
set reach [expr {round(180.0 * $dbu)}]
set sample [expr {round(20.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[nearest_point $x $y] > $reach} {
            set spot [nearest_free $x $y]
            if {[llength $spot]} {
                lappend points $spot
            }
        }
    }
}
puts "spares: [llength $points] groups, $grid_count of them on a [microns $pitch] um grid"

# Make one group
# Every input goes to a tie-low cell of the group, eight inputs a tie, so that no spare floats and its
# output rests at a fixed level. The cells stand in three rows round the point and are legalized below.
proc make_group {index x y} {
    global block db kinds tie_master
    set prefix [format spare_g%03d $index]
    set cells {}
    foreach {kind master} $kinds {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$inst eq "NULL"} {
            error "spares: could not make ${prefix}_$kind"
        }
        lappend cells $inst $kind
    }
    set inputs {}
    foreach {inst kind} $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set name ${prefix}_tie[llength $ties]
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
        lappend cells $tie tie
    }

    # Lay the cells out side by side in three rows
    set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set width 0
    foreach {inst kind} $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / 3}]
    set cursor 0
    set row 0
    foreach {inst kind} $cells {
        $inst setLocation [expr {$x - $row_width / 2 + $cursor}] [expr {$y + ($row - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        if {$cursor >= $row_width && $row < 2} {
            set cursor 0
            incr row
        }
    }
    return $cells
}

set groups {}
set index 0
foreach point $points {
    lappend groups [make_group $index {*}$point]
    incr index
}
global_connect

# Legalize, then fix the spares in place
detailed_placement
check_placement -verbose

# Hold the spares against every later repair
# Spare flip-flops get dont_touch only once the clock tree stands, since the tree builder stops on a
# dont_touch flip-flop.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set manifest [open $pnr_dir/spare_cells.tsv w]
puts $manifest "group\tkind\tname\tmaster\tx\ty\torient"
set index 0
foreach cells $groups {
    foreach {inst kind} $cells {
        $inst setPlacementStatus FIRM
        if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        puts $manifest [format "g%03d\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $index $kind [$inst getName] \
            [[$inst getMaster] getName] [microns $x] [microns $y] [dict get $def_orient [$inst getOrient]]]
    }
    incr index
}
close $manifest

save_stage spares
