# Clock-pin slew

set limit_ns 0.5
set modes {func shift}
set corners {slow fast typ}
set def_file [expr {[info exists ::env(CLOCK_SLEW_DEF)] ? $::env(CLOCK_SLEW_DEF) : "build/pnr/final.def"}]
set spef_dir [expr {[info exists ::env(CLOCK_SLEW_SPEF_DIR)] ? $::env(CLOCK_SLEW_SPEF_DIR) : "build/signoff/ondes_plx/parasitics"}]
set report_file [expr {[info exists ::env(CLOCK_SLEW_REPORT)] ? $::env(CLOCK_SLEW_REPORT) : "build/reports/clock_slew.rpt"}]
set sdc_dir [expr {[info exists ::env(CLOCK_SLEW_SDC_DIR)] ? $::env(CLOCK_SLEW_SDC_DIR) : "constraints"}]
set roots {clk clk_reg ssr_clk}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
    typ {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
}

# Run each mode and corner in a session of its own, as sign-off does, and gather the results
if {![info exists ::env(CLOCK_SLEW_RUN)]} {
    set lines {}
    set failures 0
    lappend lines "design $def_file" "limit $limit_ns ns at every clock tree pin" ""
    lappend lines [format "%-6s %-5s %-10s %6s %6s  %-20s %s" mode corner worst_ns pins over parasitics "worst pin"]
    foreach mode $modes {
        foreach corner $corners {
            puts "clock_slew: $mode $corner"
            set ::env(CLOCK_SLEW_RUN) "$mode $corner"
            set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit [info script] 2>@1} output]
            unset ::env(CLOCK_SLEW_RUN)
            set result [lsearch -inline -regexp [split $output \n] {^RESULT }]
            if {$status || $result eq ""} {
                puts [join [lrange [split $output \n] end-15 end] \n]
                lappend lines [format "%-6s %-5s did not run: %s" $mode $corner \
                    [lindex [lsearch -all -inline -regexp [split $output \n] {ERROR|Error}] 0]]
                incr failures
                continue
            }
            lassign $result - - - worst pins over parasitics worst_pin
            foreach line [lsearch -all -inline -regexp [split $output \n] {^(OVER|NOTE) }] {
                lappend lines "  $mode $corner [string range $line 5 end]"
            }
            puts "clock_slew: $mode $corner worst $worst ns at $worst_pin, $pins pins, $over over $limit_ns ns ($parasitics)"
            lappend lines [format "%-6s %-5s %-10s %6d %6d  %-20s %s" $mode $corner $worst $pins $over $parasitics $worst_pin]
            if {$over > 0 || $pins == 0} {
                incr failures
            }
        }
    }
    file mkdir [file dirname $report_file]
    set stream [open $report_file w]
    puts $stream [join $lines \n]
    close $stream
    puts "clock_slew: report in $report_file"
    if {$failures} {
        puts "clock_slew: FAIL, $failures of [expr {[llength $modes] * [llength $corners]}] mode and corner runs over $limit_ns ns or not run"
        exit 1
    }
    puts "clock_slew: PASS, every clock tree pin within $limit_ns ns in every mode and corner"
    exit 0
}

# Read the layout and the corner's views
lassign $::env(CLOCK_SLEW_RUN) mode corner
lassign [dict get $views $corner] cell_view macro_view spef_name
foreach file [list $def_file $sdc_dir/ondes_plx_$mode.sdc] {
    if {![file readable $file]} {
        puts "ERROR: $file not found"
        exit 1
    }
}

# Take the technology LEF that holds the via rules of the DEF, since layouts have been written with either
set stream [open $def_file]
set rules [lsort -unique [regexp -all -inline {\+ VIARULE \S+} [read $stream]]]
close $stream
set tech_lef ""
foreach candidate [list $platform_dir/lef/sg13g2_tech.lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef] {
    set stream [open $candidate]
    set text [read $stream]
    close $stream
    set missing 0
    foreach rule $rules {
        if {![regexp -nocase "\nVIARULE\\s+[lindex $rule 2]\\s" $text]} {
            incr missing
        }
    }
    if {!$missing} {
        set tech_lef $candidate
        break
    }
}
if {$tech_lef eq ""} {
    puts "ERROR: no technology LEF holds the via rules [lsort -unique [lmap rule $rules {lindex $rule 2}]]"
    exit 1
}
read_lef $tech_lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform_dir/lef/$master.lef]} {
        read_lef $platform_dir/lef/$master.lef
    } else {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib
}
read_def $def_file
read_sdc $sdc_dir/ondes_plx_$mode.sdc
set_propagated_clock [all_clocks]

# Take the parasitics from sign-off's SPEF, or else extract or estimate them
set block [ord::get_db_block]
set spef $spef_dir/${spef_name}.spef
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set routed 1
        break
    }
}
if {[file readable $spef]} {
    read_spef $spef
    set parasitics "spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set parasitics "extracted"
    puts "NOTE no $spef: parasitics extracted with the platform rules"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated"
    puts "NOTE no $spef and no routing: parasitics estimated from placement"
}

# Collect every pin of each tree, from the port through buffers and gates to the register and macro clock pins
set pins {}
set seen [dict create]
foreach root $roots {
    set port [$block findBTerm $root]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "ERROR: no clock port $root"
        exit 1
    }
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock] || [regexp {^sg13g2_(s?df|s?dl[hl]|sighold)} [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# Read the slew at each pin
set worst 0.0
set worst_pin -
set over 0
set unread 0
foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr unread
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        incr unread
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit_ns} {
        incr over
        if {$over <= 20} {
            puts "OVER $name [format %.3f $slew] ns"
        }
    }
}
if {$unread} {
    puts "ERROR: $unread clock tree pins without a slew"
    exit 1
}
puts "RESULT $mode $corner [format %.3f $worst] [llength [lsort -unique $pins]] $over $parasitics $worst_pin"
exit 0
