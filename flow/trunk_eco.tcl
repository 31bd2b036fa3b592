# Clock trunk ECO

source flow/common.tcl
load_clocked_stage repair func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rounds 5

# List the trunk pieces that leave the rule, from the trunk report on a DEF of the design
proc trunk_spots {round} {
    global pnr_dir
    set def $pnr_dir/trunk_eco_$round.def
    set spots $pnr_dir/reports/trunk_eco_$round.spots
    write_def $def
    file delete $spots
    catch {exec python3 scripts/clock_trunks.py --def $def --ndr $::env(PNR_CLOCK_NDR) \
        --report $pnr_dir/reports/trunk_eco_$round.rpt --spots $spots} result
    puts [lindex [split $result "\n"] end]
    file delete $def
    if {![file exists $spots]} {
        error "trunk_eco: the trunk report wrote no list of pieces: $result"
    }
    set file [open $spots]
    set found [split [string trim [read $file]] "\n"]
    close $file
    lsearch -all -inline -not $found {}
}

# Route the failing nets again around their failing pieces
# Each failing piece is held as an obstruction on its layer, 1 um around in the first round and a micron
# more in each later one, so that the router takes the trunk another way there even where it came back
# to the same spot. From the second round a Metal4 piece holds Metal5 above it too, since the router
# otherwise brings the trunk along the same Metal5 run and drops it beside the last obstruction. Such a
# piece is mostly a short default-width stretch where a trunk drops to Metal4 right beside an SRAM's Metal4
# obstruction. The obstructions go again once the nets are routed.
route_settings

# Keep trunk vias off the SRAMs' long edges and the revision pairs' other accesses free while the ECO routes
set obstructions [concat [sram_edge_bands] [revision_access_blockages]]

for {set round 1} {$round <= $rounds} {incr round} {
    set spots [trunk_spots $round]
    if {![llength $spots]} {
        break
    }
    set nets {}
    set keep_out [expr {1.0 * $round}]
    global_route -start_incremental
    foreach spot $spots {
        lassign $spot name layer x0 y0 x1 y1
        set box [lmap value [list [expr {min($x0, $x1) - $keep_out}] [expr {min($y0, $y1) - $keep_out}] \
            [expr {max($x0, $x1) + $keep_out}] [expr {max($y0, $y1) + $keep_out}]] {expr {round($value * $dbu)}}]
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
        if {$round > 1 && $layer eq "Metal4"} {
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer Metal5] {*}$box]
        }
        if {$name ni $nets} {
            lappend nets $name
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
    }
    puts "trunk_eco: round $round, [llength $spots] pieces on [llength $nets] nets: $nets"
    measured_global_route trunk_eco_$round -end_incremental
    set drc_report $pnr_dir/reports/trunk_eco_${round}_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    count_violations trunk_eco_$round $drc_report
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
dict set route_metrics rounds [expr {$round - 1}]
write_stage_metrics trunk_eco
if {[llength [trunk_spots final]]} {
    puts "trunk_eco: pieces left after $rounds rounds"
}

# Write the stage, the final database and the routed DEF
save_stage trunk_eco
write_db $pnr_dir/final.odb
write_def $pnr_dir/routed.def
