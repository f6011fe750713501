# ------------------------------------------------------------------------------
# checks.mk : tool commands of the project's own checks
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- simulation
# Four-state runs of the RTL; the top module follows.
CHECK_SIMULATE = $(SIMULATE) --threads 2 --top

# ---------------------------------------------------------------- layout sessions
CHECK_LAYOUT = $(LAYOUT_TOOL) -threads 4 -no_splash -exit
