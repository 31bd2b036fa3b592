# Kit wire values

# Read each via layer's resistance from the technology LEF, in ohm a cut
# The platform's wire values set Via1 to Via4 at 2 ohm a cut, a tenth of the kit's 20 ohm, which the
# sign-off extraction uses. The clock trees then read up to 0.1 ns faster than at sign-off.
proc kit_via_ohms {tech_lef} {
    set found {}
    set tech [open $tech_lef]
    set layer ""
    set cut 0
    while {[gets $tech line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $tech
    return $found
}
