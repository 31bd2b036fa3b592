# Common stage steps

set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)
set macro_masters $::env(PNR_MACROS)
set stage_start [clock seconds]
set route_metrics {}
source flow/read_views.tcl
source flow/kit_rc.tcl

# Read the slow and fast Liberty of the cells and the SRAMs
proc read_libraries {{corners {slow fast}}} {
    global kit_dir macro_masters
    set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $views $corner] cell_view macro_view
        read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib
        }
    }
}

# Read the constraints of one mode, func or shift
proc read_mode_sdc {mode} {
    read_sdc $::env(PNR_SDC_[string toupper $mode])
}

# Open a stage's database with its libraries, constraints and wire values
# The vias take the kit's resistance, in the Liberty's kilohm. Settings of the P&R tool's own come last,
# from the file that PNR_TOOL_SETTINGS names, if any.
proc load_stage {stage {mode func} {corners {slow fast}}} {
    read_libraries $corners
    read_db $::pnr_dir/$stage.odb
    if {$mode ne "none"} {
        read_mode_sdc $mode
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    dict for {layer ohms} [kit_via_ohms $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef] {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    if {[info exists ::env(PNR_TOOL_SETTINGS)] && $::env(PNR_TOOL_SETTINGS) ne ""} {
        source $::env(PNR_TOOL_SETTINGS)
    }
}

# Write a stage's database and DEF
proc save_stage {stage} {
    write_db $::pnr_dir/$stage.odb
    write_def $::pnr_dir/$stage.def
    puts "$stage: done in [expr {[clock seconds] - $::stage_start}] s"
}

# List the instances of the masters that match, by name
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command compare_inst_names $found
}

proc compare_inst_names {a b} {
    string compare [$a getName] [$b getName]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Find the scan twin of a flip-flop master (sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1), or "" for other cells
proc scan_master_of {master} {
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm SCE] ne "NULL"} {
        return ""
    }
    regsub {^sg13g2_} [$master getName] {sg13g2_s} name
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        error "no scan flip-flop for [$master getName]"
    }
    return $twin
}

# Read the planned SRAM clock terms as {instance pin term} entries, term "leaf" for none
proc sram_clock_plan {} {
    set plan {}
    set file [open flow/sram_clocks.tsv]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] pattern pin term
        foreach macro [insts_of_master RM_IHPSG13_*] {
            if {[string match $pattern [$macro getName]] && [$macro findITerm $pin] ne "NULL"} {
                lappend plan [list [$macro getName] $pin $term]
            }
        }
    }
    close $file
    return $plan
}

# Model the planned SRAM clock terms on ideal clocks
# Before the tree, each advanced SRAM clock pin gets a negative latency equal to its planned term, so that
# placement and the placed timing see the read paths as the tree will build them.
proc planned_sram_arrivals {} {
    foreach entry [sram_clock_plan] {
        lassign $entry inst pin term
        if {$term ne "leaf"} {
            set_clock_latency [expr {-$term}] [get_pins "$inst/$pin"]
        }
    }
}

# Hold kept in hand for what the repair stage's and the trunk ECO's routes still move, in ns
# The repair stage times extracted parasitics, so this covers only the last reroutes.
set route_hold_margin 0.03

# Hold that the flow's constraints give the paths from clk_reg into clk beyond the views' reading, in ns
# The constraints drive the clock ports through a buffer, which the views leave out as the chip drives
# them. The buffer delays clk_reg's tree 0.065 ns and clk's 0.016 ns on run R12a, so the flow
# reads 0.049 ns more hold from clk_reg into clk than the views, and as much less the other way.
set clock_port_offset 0.05

# Ask the clocks' 0.05 ns of hold into the SRAMs, and the route margin on top, once the tree stands
proc sram_hold_margin {} {
    foreach macro [insts_of_master RM_IHPSG13_*] {
        foreach pin {A_CLK B_CLK} {
            if {[$macro findITerm $pin] ne "NULL"} {
                set_clock_uncertainty -hold [expr {0.05 + $::route_hold_margin}] [get_pins "[$macro getName]/$pin"]
            }
        }
    }
}

# Hold the paths between clk and clk_reg to the window that the integration notes promise the chip
# Each way, the window comes on top of the clocks' own 0.05 ns of hold and the integration notes' 0.02 ns,
# and the route margin on top of that, with the clock port offset into clk. PNR_WINDOW_EARLY and
# PNR_WINDOW_LATE give the promise.
proc clock_pair_hold_floor {side} {
    expr {$::env(PNR_WINDOW_[string toupper $side]) + 0.05 + 0.02}
}

proc clock_pair_hold_margin {} {
    set early [expr {[clock_pair_hold_floor early] + $::route_hold_margin + $::clock_port_offset}]
    set late [expr {[clock_pair_hold_floor late] + $::route_hold_margin}]
    set_clock_uncertainty -hold $early -from [get_clocks clk_reg] -to [get_clocks clk]
    set_clock_uncertainty -hold $late -from [get_clocks clk] -to [get_clocks clk_reg]
}

# Setup kept in hand on the paths between clk and clk_reg for what the last routes still move, in ns
set route_setup_margin 0.03

# Setup uncertainty of every clock in the constraints, in ns
set clock_setup_uncertainty 0.26

# Hold the setup side of the window too
# A later clk_reg takes setup from the paths from clk_reg into clk, and an earlier one from the paths
# from clk into clk_reg, so each crossing keeps the other edge's promise and the integration notes'
# 0.02 ns above the clocks' own uncertainty, at the flow's period. The clock port offset reads the
# paths into clk_reg that much better here than in the views. An uncertainty between two clocks takes
# the place of each clock's own, so the own one is added back.
proc clock_pair_setup_floor {side} {
    expr {$::env(PNR_WINDOW_[string toupper $side]) + 0.02}
}

proc clock_pair_setup_margin {} {
    set early [expr {$::clock_setup_uncertainty + [clock_pair_setup_floor early] + $::route_setup_margin \
        + $::clock_port_offset}]
    set late [expr {$::clock_setup_uncertainty + [clock_pair_setup_floor late] + $::route_setup_margin}]
    set_clock_uncertainty -setup $early -from [get_clocks clk] -to [get_clocks clk_reg]
    set_clock_uncertainty -setup $late -from [get_clocks clk_reg] -to [get_clocks clk]
}

# Open a stage behind the clock tree, with propagated clocks and port budgets against the tree
proc load_clocked_stage {stage {mode func} {corners {slow fast}}} {
    set ::clock_tree_built 1
    load_stage $stage $mode $corners
    set_propagated_clock [all_clocks]
    sram_hold_margin
    clock_pair_hold_margin
    clock_pair_setup_margin
}

# Write the worst slack of each path class, for the estimate against extraction
# A class is its check and its ends: SRAM reads, SRAM inputs, the clk and clk_reg crossings, and all paths.
proc timing_classes {path} {
    set srams [get_cells [lmap inst [insts_of_master RM_IHPSG13_*] {$inst getName}]]
    set classes [list \
        setup_all max {} \
        setup_sram_read max [list -from $srams] \
        setup_sram_input max [list -to $srams] \
        hold_all min {} \
        hold_sram_input min [list -to $srams] \
        hold_clk_reg_to_clk min [list -from [get_clocks clk_reg] -to [get_clocks clk]] \
        hold_clk_to_clk_reg min [list -from [get_clocks clk] -to [get_clocks clk_reg]]]
    set file [open $path w]
    foreach {name side options} $classes {
        set found [find_timing_paths -path_delay $side {*}$options]
        if {![llength $found]} {
            error "timing classes: no path in class $name"
        }
        set worst [lindex $found 0]
        foreach found_path $found {
            if {[get_property $found_path slack] < [get_property $worst slack]} {
                set worst $found_path
            }
        }
        puts $file [format "%s %.3f %s" $name [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
    close $file
}

# Set the routing layers and derate their capacity, for the placer's and the router's congestion estimates
# These are the shares that suit a block of this size on this kit. They leave tracks free for the detailed
# router and for later ECOs.
proc routing_capacity {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Set the routing capacity and run the router's own settings, if any, ahead of routing
proc route_settings {} {
    routing_capacity
    if {[info exists ::env(PNR_ROUTE_HOOK)] && $::env(PNR_ROUTE_HOOK) ne ""} {
        uplevel #0 source $::env(PNR_ROUTE_HOOK)
    }
}

# Hold a band of Metal4 along each SRAM long edge, and return the obstructions
# The SRAMs' Metal4 obstructions run up to their long edges, and a clock trunk that drops from Metal5 to
# Metal4 within about a micron of such an edge must narrow there to keep its spacing. The band, 1.5 um wide,
# moves those drops away from the edges while the router runs; the caller removes it afterwards. A band of
# 0.6 um left drops 1.0 to 1.2 um from bank 0's pin edge on run F2, which the trunk ECO could not move in
# five rounds.
proc sram_edge_bands {} {
    set block [ord::get_db_block]
    set width [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    set bands {}
    foreach macro [insts_of_master RM_IHPSG13_*] {
        set box [$macro getBBox]
        lappend bands [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}]]
        lappend bands [odb::dbObstruction_create $block $metal4 [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin]]
    }
    return $bands
}

# Hold each revision pair's other access free on Metal2, and return the obstructions
# A later revision change cuts the Via1 on the used tie's pin and draws a Metal2 stub to the other tie's
# pin, so no other net may cross between the two pins' access columns. The obstruction starts a via
# pad and a spacing beyond the used column, which stays free for the net, and covers the other pin's
# column and pad. It keeps its spacing to the grid's Metal2 pads on the rails. MOVED maps a bit to the
# cell that still carries its wiring, where an ECO has just moved the bit's net to the other cell.
proc revision_access_blockages {{moved {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set pitch [expr {round(0.48 * $dbu)}]
    set pad [expr {round(0.145 * $dbu)}]
    set spacing [expr {round(0.21 * $dbu)}]
    set reach [expr {round(0.2 * $dbu)}]

    # Collect the grid's shapes on Metal2 and its vias onto Metal2
    set grid_pads {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set on_metal2 [expr {$metal2 in [list [$via getBottomLayer] [$via getTopLayer]]}]
                } else {
                    set on_metal2 [expr {[$box getTechLayer] eq $metal2}]
                }
                if {$on_metal2} {
                    lappend grid_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set obstructions {}
    for {set bit 0} {$bit < 8} {incr bit} {
        # Find both pins' access columns and the tie in use
        set columns {}
        set used [expr {[dict exists $moved $bit] ? [dict get $moved $bit] : ""}]
        foreach {side pin} {tie_high L_HI tie_low L_LO} {
            set name "regs.revision.g_bit\[$bit\].$side"
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "revision access: no cell $name"
            }
            set iterm [$inst findITerm $pin]
            set box [$iterm getBBox]
            set column [expr {(([$box xMin] + $pitch - 1) / $pitch) * $pitch}]
            if {$column > [$box xMax]} {
                error "revision access: no Metal2 track over $name/$pin"
            }
            dict set columns $side [list $column [$box yMin] [$box yMax]]
            set net [$iterm getNet]
            if {![dict exists $moved $bit] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set used $side
            }
        }
        if {$used eq ""} {
            error "revision access: bit $bit has no tie output in use"
        }
        set other [expr {$used eq "tie_high" ? "tie_low" : "tie_high"}]
        lassign [dict get $columns $used] used_x used_y0 used_y1
        lassign [dict get $columns $other] other_x other_y0 other_y1

        # Block from beyond the used column's pad to the other pin's column, over both pins
        set direction [expr {$other_x > $used_x ? 1 : -1}]
        set near [expr {$used_x + $direction * ($pad + $spacing)}]
        set far [expr {$other_x + $direction * $reach}]
        set x0 [expr {min($near, $far)}]
        set x1 [expr {max($near, $far)}]
        set pins_y0 [expr {min($used_y0, $other_y0)}]
        set pins_y1 [expr {max($used_y1, $other_y1)}]
        set y0 [expr {$pins_y0 - $reach}]
        set y1 [expr {$pins_y1 + $reach}]

        # Keep the spacing to the grid's pads on the rails above and below
        foreach box $grid_pads {
            lassign $box px0 py0 px1 py1
            if {$px1 + $spacing <= $x0 || $px0 - $spacing >= $x1 || $py1 + $spacing <= $y0 || $py0 - $spacing >= $y1} {
                continue
            }
            if {$py1 + $spacing <= $pins_y0} {
                set y0 [expr {max($y0, $py1 + $spacing)}]
            } elseif {$py0 - $spacing >= $pins_y1} {
                set y1 [expr {min($y1, $py0 - $spacing)}]
            } else {
                error "revision access: a grid shape lies within spacing of bit $bit's pins"
            }
        }
        lappend obstructions [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
    }
    return $obstructions
}

# Repair antennas, fill the rows and route in detail, then count the violations
# Decap cells would break rule M1.b, so only plain fill cells go in, ahead of detailed routing. The edge
# bands keep trunk vias off the SRAMs' long edges, and the revision blockages keep the revision pairs'
# other accesses free, while the router runs.
proc fill_and_route {name} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set bands [concat [sram_edge_bands] [revision_access_blockages]]
    set drc_report $::pnr_dir/reports/${name}_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    foreach obstruction $bands {
        odb::dbObstruction_destroy $obstruction
    }
    check_antennas
    count_violations $name $drc_report
}

# Count the markers in a router report
proc markers {path} {
    if {![file readable $path]} {
        error "no router report at $path"
    }
    set file [open $path]
    set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
    return $count
}

# Route globally at the derated capacity, and count the gcells whose routes exceed it
# The router writes its congestion report only when some gcell is over, and a later session's report can
# repeat the markers that the database keeps from an earlier route, so every marker is removed first. A
# route without a report counts as clear only where the gcell grid's own capacity and usage, summed over
# the layers of each direction, show no gcell over either. The grid's list goes to reports/overflow_NAME.rpt
# and the larger count to the stage's metrics.
proc measured_global_route {name args} {
    route_settings
    set congestion $::pnr_dir/reports/congestion_$name.rpt
    file delete $congestion
    foreach category [[ord::get_db_block] getMarkerCategories] {
        odb::dbMarkerCategory_destroy $category
    }
    global_route {*}$args -congestion_report_file $congestion
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "$name: the global route left no gcell grid"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set layers {HORIZONTAL {} VERTICAL {}}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] in {Metal2 Metal3 Metal4 Metal5}} {
            dict lappend layers [$layer getDirection] $layer
        }
    }
    set over {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            dict for {direction members} $layers {
                set capacity 0
                set usage 0
                foreach layer $members {
                    set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
                    set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
                }
                if {$usage > $capacity} {
                    set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs $i+1] : [[[ord::get_db_block] getDieArea] xMax]}]
                    set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys $j+1] : [[[ord::get_db_block] getDieArea] yMax]}]
                    lappend over [format "%s %.1f %.1f %.1f %.1f %g %g" [string tolower $direction] \
                        [microns [lindex $xs $i]] [microns [lindex $ys $j]] [microns $x1] [microns $y1] $capacity $usage]
                }
            }
        }
    }
    if {[file exists $congestion]} {
        set count [markers $congestion]
        if {$count == 0 || ![llength $over]} {
            error "$name: the router's report lists $count gcells over capacity, the gcell grid [llength $over]"
        }
        set count [expr {max($count, [llength $over])}]
    } elseif {[llength $over]} {
        error "$name: the gcell grid has [llength $over] gcells over capacity, but the router wrote no report"
    } else {
        set count 0
    }
    set report [open $::pnr_dir/reports/overflow_$name.rpt w]
    puts $report "# direction, gcell corners x0 y0 x1 y1 (um), capacity and usage in tracks over the routing layers"
    foreach line $over {
        puts $report $line
    }
    close $report
    puts "$name: $count gcells over the derated capacity"
    dict set ::route_metrics overflow_$name $count
    return $count
}

# Write a stage's metrics, one key and value a line
proc write_stage_metrics {stage} {
    set metrics [open $::pnr_dir/reports/$stage.metrics w]
    dict for {key value} $::route_metrics {
        puts $metrics "$key $value"
    }
    close $metrics
}

# Count the router's markers where a port's own shape meets the notch
# The router takes the notch for an obstruction, so every pin on the notch's two inner edges is marked where
# it touches the outline, with no wire involved. These are counted apart from the wiring's violations.
proc notch_port_markers {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend xs [expr {double([lindex $point 0]) / $dbu}]
        lappend ys [expr {double([lindex $point 1]) / $dbu}]
    }
    set x_range [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    set y_range [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    foreach x $xs y $ys {
        if {$x ni $x_range && $y ni $y_range} {
            set notch [list $x $y]
        }
    }
    if {![info exists notch]} {
        error "route: no inner corner in the die outline"
    }
    lassign $notch notch_x notch_y
    set file [open $path]
    set text [read $file]
    close $file
    set count 0
    set pattern {srcs: net:(\S+) obstruction:\s*\n\s*bbox = \(([-.0-9]+), ([-.0-9]+)\) - \(([-.0-9]+), ([-.0-9]+)\)}
    foreach {- net x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        if {[$block findBTerm [string map {\\ {}} $net]] eq "NULL"} {
            continue
        }
        set on_west_edge [expr {abs($x0 - $notch_x) < 0.01 && abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y}]
        set on_south_edge [expr {abs($y0 - $notch_y) < 0.01 && abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x}]
        if {$on_west_edge || $on_south_edge} {
            incr count
        }
    }
    return $count
}

# Count the detailed route's violations, apart from the port shapes at the notch
proc count_violations {name drc_report} {
    set notch_ports [notch_port_markers $drc_report]
    set violations [expr {[markers $drc_report] - $notch_ports}]
    puts "$name: $violations routing violations, $notch_ports port shapes at the notch"
    dict set ::route_metrics violations_$name $violations
    dict set ::route_metrics notch_port_markers_$name $notch_ports
    return $violations
}
