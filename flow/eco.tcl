# Metal-only ECO: netlist change

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
read_db $pnr_dir/final.odb
set block [ord::get_db_block]

# Changed nets
# Nets whose pins change are routed again by the ECO's route step. A revision net keeps its wires
# and gets a new stub at its pair instead, so that it changes on Metal1, Via1 and Metal2 alone.
set routed_nets {}
set revision_moves {}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    return $inst
}

proc eco_iterm {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

proc eco_changed {net} {
    if {$net eq "NULL"} {
        return
    }
    $net setDoNotTouch 0
    set name [$net getName]
    if {$name ni $::routed_nets} {
        lappend ::routed_nets $name
    }
}

# Take a pin off its net
proc eco_disconnect {name pin} {
    set iterm [eco_iterm $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    eco_changed $net
    $iterm disconnect
    puts "eco: $name/$pin off [$net getName]"
}

# Put a pin on a net, made if it does not exist
proc eco_connect {name pin net_name} {
    set iterm [eco_iterm $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        eco_disconnect $name $pin
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
        puts "eco: new net $net_name"
    }
    eco_changed $net
    $iterm connect $net
    puts "eco: $name/$pin on $net_name"
}

# Set the revision field by moving each changed bit to the other cell of its pair
proc eco_revision {value} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set want [expr {($value >> $bit) & 1 ? "high" : "low"}]
        set other [expr {$want eq "high" ? "low" : "high"}]
        set pin [dict create high L_HI low L_LO]
        set prefix "regs.revision.g_bit\[$bit\]"
        set new_term [eco_iterm $prefix.tie_$want [dict get $pin $want]]
        set old_term [eco_iterm $prefix.tie_$other [dict get $pin $other]]
        set net [$old_term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        $net setDoNotTouch 0

        # Swap the read net and the unused output's single-pin net between the two cells
        set open_net [$new_term getNet]
        $old_term disconnect
        if {$open_net ne "NULL"} {
            $open_net setDoNotTouch 0
            $new_term disconnect
            $old_term connect $open_net
        }
        $new_term connect $net
        lappend ::revision_moves [list [$net getName] $prefix.tie_$other [dict get $pin $other] \
            $prefix.tie_$want [dict get $pin $want]]
        puts "eco: revision bit $bit from tie_$other to tie_$want on [$net getName]"
    }
}

# Apply the change
source $::env(ECO_CHANGE)

# Check the used spares against the list
set file [open $::env(ECO_SPARES)]
set listed {}
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    lappend listed [lindex [split $line "\t"] 0]
}
close $file
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_g* $name] && ![string match *_tie* $name] && ![$inst isDoNotTouch]} {
        if {$name ni $listed} {
            error "eco: $name is used but not listed in $::env(ECO_SPARES)"
        }
    }
}
foreach name $listed {
    if {[[$block findInst $name] isDoNotTouch]} {
        error "eco: $name is listed but not used"
    }
}

# Drop the wires of every changed net, and nets left with no pin
foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "eco: net $name has no pin left and goes"
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Keep the changed cells and nets from later repair
foreach name $listed {
    [$block findInst $name] setDoNotTouch 1
}
foreach move $revision_moves {
    lassign $move net old_cell old_pin new_cell new_pin
    [$block findInst $old_cell] setDoNotTouch 1
    [$block findInst $new_cell] setDoNotTouch 1
    [$block findNet $net] setDoNotTouch 1
}

# Write the changed design and the lists for the route step
file mkdir $eco_dir
write_db $eco_dir/netlist.odb
write_def $eco_dir/netlist.def
set file [open $eco_dir/routed_nets.txt w]
foreach name $routed_nets {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file
set file [open $eco_dir/revision_moves.tsv w]
puts $file "net\told_cell\told_pin\tnew_cell\tnew_pin"
foreach move $revision_moves {
    puts $file [join $move "\t"]
}
close $file
puts "eco: [llength $routed_nets] nets to route, [llength $revision_moves] revision bits moved"
