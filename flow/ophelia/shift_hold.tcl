# Ophelia-RFIT hold checks of the shift mode in the flow's sessions
# Sourced by the clock-tree and repair stages before their hold repair.
#
# The flow times one session with the functional SDC and the test pins
# left free (::scan_free), which holds the shift paths too. In shift the
# tester drives clk and ahb_clk from one clock, so sign-off's shift mode
# checks hold across the two clocks (the bridge's toggles into their
# synchronizers, whose first stages are no scan flops) and removal from
# rst_n, which resets directly in test. The functional SDC false-paths both
# for hold, since there the clocks are asynchronous and rst_n is
# synchronized, so the flow never repaired them: the full sign-off of the
# stretch-track route read -1.81 ns of hold and -0.78 ns of removal in
# shift, with the functional mode's hold closed by the repair stage (run
# record *Macro pin-edge tracks*). The exceptions are taken back here for
# hold only. The functional clocks' edges meet at time zero, as the tester
# clock's do, so the hold requirement across them is the shift mode's.
proc shift_hold_checks {} {
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ahb_clk]
    unset_path_exceptions -hold -from [get_clocks ahb_clk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_ports rst_n]
    puts "shift hold: hold checks across clk and ahb_clk and from rst_n taken back"
}
