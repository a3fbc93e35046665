# hold repair that outlives a driver with no load to buffer
# The scan-mode tree stage builds don't-touch delay chains behind the test input pads. When hold repair
# picks a chain's pad or cell as the driver, every load is don't-touch and repair_timing stops with
# RSZ-3009 (seen in the scan round of run E12, on u_pad_spi_cs_n/p2c, at a worst hold of +0.022 ns),
# although net and instance don't-touch flags do not keep it from that driver. Such a stop is reported and
# the round goes on with what the repair had done; any other error stops the round.
proc repair_hold {} {
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization $::env(MAX_UTILIZATION_PCT)} message]} {
        if {![string match *RSZ-3009* $message]} { error $message }
        puts "repair_hold: stopped on a driver whose loads are all don't-touch ($message)"
    }
}
