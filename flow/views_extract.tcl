# Parasitics of the routed block

source flow/views_common.tcl
read_db $::env(VIEWS_ODB)

# Give every cut layer the resistance of the technology LEF
# The flow's wire values leave the vias at a tenth of the kit's resistance in the
# database, and extraction takes them from there.
set tech [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cut 0
while {[gets $tech line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        set db_layer [[ord::get_db_tech] findLayer $layer]
        puts "views: $layer from [$db_layer getResistance] to $ohms ohm a cut"
        $db_layer setResistance $ohms
    }
}
close $tech

# Extract once with the nominal rules
# Each corner's file is this one with its capacitance scaled, as sign-off does.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_WORK)/ondes_plx_nominal.spef
puts "views: nominal parasitics in [expr {[clock seconds] - $start}] s"
