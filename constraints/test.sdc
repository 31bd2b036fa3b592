# Test controls

if {$mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# Hold scan enable for the mode: 0 in functional use, 1 while the chains shift.
set_case_analysis $test_level [get_ports scan_en]
# Hold test mode with it, so that the reset synchronizers are bypassed only in shift.
set_case_analysis $test_level [get_ports test_mode]
