# Parasitics of the routed block

source flow/views_common.tcl
read_db $::env(VIEWS_ODB)

# Give every cut layer the resistance of the technology LEF
# Extraction reads it from the database's layers, in ohm.
source flow/kit_rc.tcl
dict for {layer ohms} [kit_via_ohms $::env(VIEWS_TECH_LEF)] {
    set db_layer [[ord::get_db_tech] findLayer $layer]
    puts "views: $layer from [$db_layer getResistance] to $ohms ohm a cut"
    $db_layer setResistance $ohms
}

# Extract once with the nominal rules
# Each corner's file is this one with its capacitance scaled, as sign-off does.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_WORK)/ondes_plx_nominal.spef
puts "views: nominal parasitics in [expr {[clock seconds] - $start}] s"
