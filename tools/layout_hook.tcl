# laypnr settings that every layout stage sources once the design is loaded (LAYOUT_HOOK in tools.mk)

# No step swaps pins or rebuilds cones of logic, so that eqcheck can pair the final netlist's logic
# with synthesis's. With laypnr's rebuilt cones a proof of the placed netlist ran out of its
# 50 minutes, where the synthesized netlist was proved in 90 seconds.
set_opt_config -keep_logic 1
