# Scan chain trace

set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)

# Read the routed layout
set platform_lef $::env(PLATFORM_DIR)/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master $::env(PNR_MACROS) {
    if {[file exists $platform_lef/$master.lef]} {
        read_lef $platform_lef/$master.lef
    } else {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
}
read_def $pnr_dir/final.def
set block [ord::get_db_block]

# Read the chains from the scan view
# Each chain is a list of {instance input output}, from its scan_in port to its scan_out port.
set file [open $pnr_dir/ondes_plx.scan]
set chains {}
foreach line [split [read $file] \n] {
    if {[regexp {^- (\S+)} $line -> name]} {
        set chain $name
        dict set chains $chain {}
    } elseif {[regexp {START PIN (\S+)} $line -> port]} {
        dict set starts $chain $port
    } elseif {[regexp {STOP PIN (\S+)} $line -> port]} {
        dict set stops $chain $port
    } elseif {[regexp {^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $line -> inst in out]} {
        dict lappend chains $chain [list $inst $in $out]
    }
}
close $file

# Follow a net through buffers and inverters to the scan inputs and scan ports that it reaches
# Returns {endpoints inversions}, with each endpoint as instance/pin or as a port name.
proc scan_reach {net} {
    set found {}
    set inverted {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set next {}
        foreach {net inversions} $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [$bterm getName]
                    lappend inverted $inversions
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                    lappend found "[$inst getName]/$pin"
                    lappend inverted $inversions
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next [[$inst findITerm X] getNet] $inversions
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
                }
            }
        }
        set nets $next
    }
    list $found $inverted
}

# Trace each chain link by link
set failures 0
set links 0
dict for {chain elements} $chains {
    set net [[$block findBTerm [dict get $starts $chain]] getNet]
    set targets [lmap element $elements {format %s/%s [lindex $element 0] [lindex $element 1]}]
    lappend targets [dict get $stops $chain]
    foreach target $targets element [concat $elements {{}}] {
        lassign [scan_reach $net] found inverted
        if {[llength $found] != 1 || [lindex $found 0] ne $target || [lindex $inverted 0] % 2} {
            puts "FAIL $chain: expected $target, reached $found with inversions $inverted"
            incr failures
            break
        }
        incr links
        if {[llength $element]} {
            lassign $element inst in out
            set net [[[$block findInst $inst] findITerm $out] getNet]
        }
    }
    puts "chains: $chain traced, [llength $elements] elements"
}
puts "chains: $links links traced, $failures chains broken"
if {$failures} {
    exit 1
}
