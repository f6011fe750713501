# ------------------------------------------------------------------------------
# tools.mk : tool commands and options of the fpc flow
# ------------------------------------------------------------------------------

THREADS := 8

# ---------------------------------------------------------------- synthesis
SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTHESIZE     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------- layout
LAYOUT_TOOL := laypnr
LAYOUT       = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# ---------------------------------------------------------------- GDS and heat map
STREAM      = klayout -zz -r flow/stream_gds.py
PICTURE     = openroad -no_splash -exit

# ---------------------------------------------------------------- equivalence
EQUIV_RUN   = tools/eqcheck.sh

# ---------------------------------------------------------------- simulation
SIMULATE    = poppy sim
