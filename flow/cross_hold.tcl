# Hold across the two clocks, as in shift
# The functional SDC drops the hold checks between core_clk and apb_pclk, which are asynchronous there. In shift the
# tester drives both in phase, and sign-off's shift mode times every path between them for hold at the common edge:
# signoff-1 read -103 ps at SS on the APB staging into the snapshot SRAMs (runs/signoff.rst), since no repair of the
# flow had seen those paths. The flow's repairs run on the functional SDC, so this file, sourced after it, takes the
# two hold exceptions out again. Repair then holds each crossing at the common edge, which shift needs, and adds delay
# only to paths that the functional SDC bounds by set_max_delay alone.
unset_path_exceptions -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
