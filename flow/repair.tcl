# The mission-mode constraints hold the test controls, scan enable and the memory test's mode by case
# analysis, and the resizer leaves a net that holds a constant alone, so the memory-test mode net reached
# 3.66 ns of slew where the test modes switch it. Slew and capacitance are therefore repaired with that
# case analysis lifted, and with a margin for the 12% of capacitance that sign-off adds at max RC.
proc case_analysis_lines {sdc} {
    set file [open $sdc]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_case_analysis\s} $line]} { lappend lines $line }
    }
    close $file
    if {![llength $lines]} { error "$sdc: no case analysis found" }
    return $lines
}

proc repair_electrical {sdc} {
    set lines [case_analysis_lines $sdc]
    foreach line $lines { eval [regsub {^\s*set_case_analysis\s+\S+} $line unset_case_analysis] }
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
    foreach line $lines { eval $line }
}
