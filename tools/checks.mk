# ------------------------------------------------------------------------------
# checks.mk : tool commands of the project's own checks
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- simulation
# Four-state runs of the RTL; the top module follows.
CHECK_SIMULATE = $(SIMULATE) --threads 2 --top

# ---------------------------------------------------------------- layout sessions
CHECK_LAYOUT = $(LAYOUT_TOOL) -threads 4 -no_splash -exit

# ---------------------------------------------------------------- RTL comparison
# Pair runs of the current and reference RTL, two side by side; the top module
# follows.
COMPARE_SIMULATE = $(SIMULATE) --threads 1 --build-threads 1 --timescale $(COMPARE_TIMESCALE) --top

# ---------------------------------------------------------------- gate-level simulation
# A final netlist with cell models, built into one binary that writes SAIF.
# The argument names the bench's top module. The build folder lies in the
# folder that the build is started from.
CHECK_GATE_BUILD    = poppy verilate -j 4 --binary --timing --trace-saif --trace-underscore --x-initial unique \
                      -Wno-fatal --top-module $(1) -Mdir obj -o $(1)
CHECK_GATE_BINARY   = obj/$(1)
CHECK_GATE_RUN_ARGS = +verilator+rand+reset+2 +verilator+seed+1
