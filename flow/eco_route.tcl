# Metal-only ECO: route the changed nets

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/netlist.odb
set block [ord::get_db_block]

# Read the nets to route
set file [open $eco_dir/routed_nets.txt]
set routed_nets [split [string trim [read $file]] "\n"]
close $file

# Skip both routes when no net changed its pins
# A change of the revision alone leaves nothing to route. The splice still reads a routed design and
# the overflow check the route's figures, so both are written with nothing routed.
if {![llength $routed_nets]} {
    file mkdir $eco_dir/reports
    set file [open $eco_dir/reports/eco.metrics w]
    puts $file "overflow_eco 0"
    puts $file "violations_eco 0"
    puts $file "held_markers_eco 0"
    puts $file "routed_nets_eco 0"
    close $file
    write_def $eco_dir/routed.def
    puts "eco_route: no net to route, so no global or detailed route ran"
    puts "eco_route: done in [expr {[clock seconds] - $stage_start}] s"
    exit 0
}

# Hold every other net as special wiring
# The router otherwise moves neighbours of the changed nets, the clock trunks among them, even where
# their wires are fixed. Special wires stay as drawn and block the router like the power grid.
set held {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $routed_nets} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco_route: [llength $held] nets held with $shapes shapes, [llength $routed_nets] to route"

# Route the changed nets
# The global route counts overflow over the whole gcell grid, with the held nets as blockages, into
# the ECO's own reports folder. The route stage's hook sets rules on nets that are held here, so it
# stays out.
file mkdir $eco_dir/reports
set pnr_dir $eco_dir
set env(PNR_ROUTE_HOOK) ""

# Keep the revision pairs' other accesses free while the router runs
# A bit that this ECO moves keeps its wiring on the old cell until the splice draws its stub.
set moved {}
set file [open $eco_dir/revision_moves.tsv]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    lassign [split $line "\t"] - old_cell
    regexp {g_bit\[(\d+)\]\.(tie_\w+)} $old_cell - bit side
    dict set moved $bit $side
}
close $file
set obstructions [revision_access_blockages $moved]
set overflow [measured_global_route eco -verbose]
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Stop on a violation that touches a routed net
# The report also holds the notch pins of every layout and the revision nets' old vias, which are
# held here with their new pins and which the splice cuts.
set file [open $eco_dir/route_drc.rpt]
set own 0
set others 0
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} {
        continue
    }
    set hit 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name in $routed_nets} {
            set hit 1
        }
    }
    if {$hit} {
        incr own
    } else {
        incr others
    }
}
close $file
puts "eco_route: $own violations on the routed nets, $others on held nets and pins"
set file [open $eco_dir/reports/eco.metrics w]
puts $file "overflow_eco $overflow"
puts $file "violations_eco $own"
puts $file "held_markers_eco $others"
puts $file "routed_nets_eco [llength $routed_nets]"
close $file
if {$own} {
    error "eco_route: the routed nets are not clean, see $eco_dir/route_drc.rpt"
}

# Write the routed nets alone
# The held nets go back to plain nets without wires, since the DEF writer takes no special wire
# with both sides odd, such as a via's patch. Their wires come from the changed design itself.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $eco_dir/routed.def
puts "eco_route: done in [expr {[clock seconds] - $stage_start}] s"
