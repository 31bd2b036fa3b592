# Floorplan

source flow/common.tcl
load_stage setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells and macros
# Flip-flops are counted at their scan twins' area, because the swap comes right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_master_of $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Find the macros by master
set history [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set banks [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist]
set plot_fifo [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $history] != 4 || [llength $banks] != 4 || [llength $plot_fifo] != 1} {
    error "floorplan: expected 4 history RAMs, 4 state banks and 1 plot FIFO"
}
proc master_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size [lindex $history 0]] history_width history_height
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $plot_fifo] fifo_width fifo_height

# Keep-outs around the macros
# The pin edge keeps only 10 um, so that the channel between facing pin edges has rows for the read capture
# and write registers within 50 um of the pins.
set halo 40.0
set pin_halo 10.0

# Channels and gaps
# The SRAMs block Metal1 to Metal4, so wiring north and south can pass only beside them, and the history
# column and the bank block are kept out of each other's way. The history column stands in the west arm,
# with rows to its west, and the bank block keeps the whole width of the long arm. Lane 0's SRAM faces
# south, toward the rows where the placer puts lanes 0 and 1, and the others face across two channels,
# lane 1's below it and lanes 2 and 3's shared. Channels of 120 um ran their whole length near full while
# the 86 um between lanes 1 and 2 carried little, so the SRAMs keep 20 um on their back edges and the
# channels take 140 um (runs U1 and F2 in the record of R12). The bank channel also holds the bank
# multiplexer and the write-back registers and carries their traffic between the two bank columns, and the
# gap between the columns carries the channel's wiring to the logic north of the banks.
set history_channel 140.0
set history_back_halo 20.0
set history_west 240.0
set bank_channel 160.0
set bank_gap 240.0

# Take the outline of release 1.0
# The chip holds this abstract, so the outline, the macro positions and the pins are fixed inputs, and the
# starting utilization follows from the netlist.
set die_width 2602.56
set die_height 1629.18
set notch_x 1691.52
set notch_y 975.24
set row_height 3.78
set site_width 0.48
set margin_x [expr {11 * $site_width}]
set margin_y [expr {2 * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, long arm %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $die_width $notch_y]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Lay the L-shaped die and core
# The notch belongs to the neighbouring block, so the die is a polygon and no row, strap or pin enters it.
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
initialize_floorplan -site CoreSite -die_area $die_polygon -core_area $core_polygon

# Make the routing tracks
# The kit's cells sit on a 0.48 um by 0.42 um grid on Metal1 to Metal5, in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Keep signals on Metal2 to Metal5 and clock trunks on Metal4 and Metal5
# Metal1 holds the rails and the cells' pins, and is used only to reach them.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Measure the L-shaped core from its rows
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: L core %.0f um2, starting utilization %.1f %%" $core_area [expr {100.0 * $utilization}]]

# Find the long edge that carries a master's signal pins
proc pin_edge {master} {
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[[$mterm getBBox] yMax] < [$master getHeight] / 2} {
            incr low
        } else {
            incr high
        }
    }
    if {$low && $high} {
        error "floorplan: [$master getName] has signal pins on both long edges"
    }
    expr {$low ? "bottom" : "top"}
}

# Place one macro with its pins facing north or south, on the site and row grid
# Only R0 and MX are used: the supply pins run north-south on Metal4 and must meet horizontal Metal5 straps.
# The position rounds away from the edge that it is measured from, so halos never shrink.
proc place_sram {inst x y facing {from_east 0} {back_halo {}}} {
    global core_left core_bottom site_width row_height halo pin_halo
    if {$back_halo eq ""} {
        set back_halo $halo
    }
    set edge [pin_edge [$inst getMaster]]
    set orient [expr {($edge eq "bottom") == ($facing eq "south") ? "R0" : "MX"}]
    set sites [expr {($x - $core_left) / $site_width}]
    set sites [expr {$from_east ? floor($sites + 1e-9) : ceil($sites - 1e-9)}]
    set x [expr {$core_left + $sites * $site_width}]
    set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # Set a hard halo in the master's frame, narrow on the pin edge
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set far [expr {round($halo * $dbu)}]
    set near [expr {round($pin_halo * $dbu)}]
    set back [expr {round($back_halo * $dbu)}]
    if {$edge eq "bottom"} {
        $inst setHalo $far $near $far $back 0
    } else {
        $inst setHalo $far $back $far $near 0
    }
    list $x $y
}

# Place the state banks as a 2 x 2 block in the south-east corner
# Both rows face their pin edges across the middle channel.
set lower_y [expr {$core_bottom + $halo}]
lassign $banks bank_lower_west bank_lower_east bank_upper_west bank_upper_east
lassign [place_sram $bank_lower_east [expr {$core_right - $halo - $bank_width}] $lower_y north 1] east_x lower_y
lassign [place_sram $bank_lower_west [expr {$east_x - $bank_gap - $bank_width}] $lower_y north 1] west_x
set upper_y [expr {$lower_y + $bank_height + $bank_channel}]
place_sram $bank_upper_west $west_x $upper_y south 1
lassign [place_sram $bank_upper_east $east_x $upper_y south 1] _ upper_y

# Place the history RAMs in one column above the bank rows, with rows to its west
# The upper SRAM of each pair faces south into the channel above the lower one, and the lower one of the
# second pair faces north into it.
set x [expr {$core_left + $history_west}]
set y [expr {$upper_y + $bank_height + 2 * $halo}]
foreach {lower upper} $history {
    set facing [expr {$lower eq [lindex $history 0] ? "south" : "north"}]
    lassign [place_sram $lower $x $y $facing 0 $history_back_halo] _ y_lower
    lassign [place_sram $upper $x [expr {$y_lower + $history_height + $history_channel}] south 0 $history_back_halo] _ y_upper
    set y [expr {$y_upper + $history_height + 2 * $history_back_halo}]
}
if {$y - $halo > $core_top} {
    error "floorplan: the history column reaches past the core"
}

# Place the plot FIFO on the east bank column, pins facing the output logic below the notch
lassign [place_sram $plot_fifo $east_x [expr {$upper_y + $bank_height + 2 * $halo}] north 1] _ fifo_y
set fifo_top [expr {$fifo_y + $fifo_height}]
if {$fifo_top + $pin_halo > $core_notch_y} {
    error "floorplan: the plot FIFO reaches into the notch"
}

# Hold the macro positions of release 2.1
# The bank block and the plot FIFO stand where release 1.0 put them.
set release_macros {
    detect.bank[0].ram.memory {747.84 49.14 MX}
    detect.bank[1].ram.memory {1772.64 49.14 MX}
    detect.bank[2].ram.memory {747.84 400.68 R0}
    detect.bank[3].ram.memory {1772.64 400.68 R0}
    g_lane[0].cfar.g_ram[0].u_history.u_macro {245.28 672.84 R0}
    g_lane[1].cfar.g_ram[0].u_history.u_macro {245.28 952.56 R0}
    g_lane[2].cfar.g_ram[0].u_history.u_macro {245.28 1130.22 MX}
    g_lane[3].cfar.g_ram[0].u_history.u_macro {245.28 1409.94 R0}
    plot_out.memory.memory {1772.64 672.84 MX}
}
foreach {name position} $release_macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no macro $name"
    }
    lassign [$inst getLocation] x y
    set placed [list [format %.2f [microns $x]] [format %.2f [microns $y]] [$inst getOrient]]
    if {$placed ne [list {*}[lrange $position 0 1] [lindex $position 2]]} {
        error "floorplan: $name stands at $placed, not at its release 2.1 position $position"
    }
}

# Cut the rows under the macros and their halos
cut_rows -row_min_width 10

# Spread a list of pins along one stretch of an edge, on the layer's tracks
# Pin shapes are 0.72 um long and lie inside the die, as the pin placer draws them.
proc spread_pins {ports layer axis edge inward from to} {
    set step [expr {($to - $from) / [llength $ports]}]
    set at [expr {$from + $step / 2}]
    set inside [expr {$edge + 0.36 * $inward}]
    foreach port $ports {
        if {$axis eq "x"} {
            set location [list $inside [expr {0.42 * round($at / 0.42)}]]
            set size {0.72 0.2}
        } else {
            set location [list [expr {0.48 * round($at / 0.48)}] $inside]
            set size {0.2 0.72}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set at [expr {$at + $step}]
    }
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Place the video pins on the west edge of the upper arm
spread_pins [port_names s_video_*] Metal3 x 0 1 [expr {$notch_y + 20}] [expr {$die_height - 20}]

# Place the plot pins on the east edge between the banks and the notch
set bank_top [expr {$upper_y + $bank_height}]
spread_pins [port_names m_plot_*] Metal3 x $die_width -1 [expr {$bank_top + $halo}] [expr {$notch_y - 20}]

# Place the SSR pins on the notch's two inner edges
# The handshake and the lower data bits take the west inner edge, the upper data bits the south inner edge.
set ssr_data [port_names ssr_data*]
spread_pins [concat ssr_valid ssr_ready [lrange $ssr_data 0 31]] Metal3 x $notch_x -1 \
    [expr {$notch_y + 40}] [expr {$die_height - 40}]
spread_pins [lrange $ssr_data 32 end] Metal2 y $notch_y -1 [expr {$notch_x + 40}] [expr {$die_width - 40}]

# Place the register port and the clock, reset and test pins side by side on the north edge
set north_length [expr {$notch_x - 40}]
spread_pins [port_names s_axil_*] Metal2 y $die_height -1 [expr {0.15 * $north_length}] [expr {0.60 * $north_length}]
spread_pins [port_names {clk clk_reg ssr_clk rst_n ssr_rst_n scan_en test_mode scan_in* scan_out*}] Metal2 y $die_height -1 \
    [expr {0.62 * $north_length}] [expr {0.80 * $north_length}]

# Record the settings that the floorplan check holds to its targets
set settings [open $pnr_dir/settings.tcl w]
puts $settings "set starting_utilization $utilization"
puts $settings "set core_polygon {[lmap value $core_polygon {format %.3f $value}]}"
puts $settings "set halo $halo"
puts $settings "set pin_halo $pin_halo"
puts $settings "set min_routing_layer [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]"
puts $settings "set max_routing_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $settings

save_stage floorplan
