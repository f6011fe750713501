# ------------------------------------------------------------------------------
# fpc_1ghz_func.sdc : sign-off constraints of the 1 GHz grade, functional mode
# ------------------------------------------------------------------------------
# The grade differs from the release only in the core clock's period, and
# with it the bound on the clk and cfg_clk crossing (one core period).
set ::clk_period 1000
source constraints/fpc_func.sdc
