# The clock edge at the slice's clock pin, as the slice's timing views assume it
#
# The views are scalar: write_timing_model measures the tree's latency from
# the clock pin and each pin's setup, hold and clock-to-output at one input
# transition of the clock. With the port left ideal, the tenth top pass's
# final timing read 18.6 ps of hold at the fast corner from crossbar
# out_depth[23] into u_slice0's req_depth[23], where flat timing of the same
# layouts read -0.3 ps: the top's wire to u_slice0's clock pin gives that pin
# a rising transition of 106.0 ps at the fast corner and 110.8 ps at the slow
# one, and the slice's first clock buffer is slower behind it. A fast view
# written at 106 ps put 12.8 ps more latency into every arc of that corner.
# The views now take the largest of the four slices' transitions in that
# pass (u_slice0; u_slice1 108, u_slice2 69, u_slice3 64 ps at the slow
# corner), so hold into the slices and setup out of them are timed with the
# slower tree; flat timing judges each copy at its own transition.
set slice_view_clock_transition 111

proc slice_view_clock_edge {} {
    set_input_transition $::slice_view_clock_transition [get_ports clk]
}
