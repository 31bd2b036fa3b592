# Common stage steps

set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)
set macro_masters $::env(PNR_MACROS)
set stage_start [clock seconds]
source flow/read_views.tcl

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
# Settings of the P&R tool's own come last, from the file that PNR_TOOL_SETTINGS names, if any.
proc load_stage {stage {mode func} {corners {slow fast}}} {
    read_libraries $corners
    read_db $::pnr_dir/$stage.odb
    if {$mode ne "none"} {
        read_mode_sdc $mode
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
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

# Ask 0.1 ns more hold into the SRAMs, on top of the clocks' own 0.05 ns, once the tree stands
proc sram_hold_margin {} {
    foreach macro [insts_of_master RM_IHPSG13_*] {
        foreach pin {A_CLK B_CLK} {
            if {[$macro findITerm $pin] ne "NULL"} {
                set_clock_uncertainty -hold 0.15 [get_pins "[$macro getName]/$pin"]
            }
        }
    }
}

# Open a stage behind the clock tree, with propagated clocks and port budgets against the tree
proc load_clocked_stage {stage {mode func} {corners {slow fast}}} {
    set ::clock_tree_built 1
    load_stage $stage $mode $corners
    set_propagated_clock [all_clocks]
    sram_hold_margin
}
