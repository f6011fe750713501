# ------------------------------------------------------------------------------
# config.mk : flow settings of the fpc block, by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# design and kit
# ==============================================================================
export DESIGN_NAME  := fpc
export PLATFORM     := asap7
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR             := $(PLATFORM_DIR)/lef

export TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF     := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                     $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LEF  := $(LEF_DIR)/fakeram_256x128.lef \
                     $(LEF_DIR)/fakeregfile_128x64.lef

# The cell libraries of the threshold voltages in the first argument at the
# corner in the second (SS or FF).
corner_libs = $(foreach vt,$(1), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

# Slow corner (SS, 0.63 V, 100 C) in RVT and LVT. The macro views are
# typical only and come last, because the first library sets the units.
VT_TAGS        := RVT LVT
SLOW_LIB_FILES := $(call corner_libs,$(VT_TAGS),SS)
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib \
                   $(LIB_DIR)/fakeregfile_128x64.lib
export LIB_FILES := $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

# Fast corner (FF, 0.77 V, 0 C) for hold. The macros have the same typical
# views at both corners.
FAST_LIB_FILES := $(call corner_libs,$(VT_TAGS),FF)
export SS_CORNER_LIBS := $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
export FF_CORNER_LIBS := $(FAST_LIB_FILES) $(MACRO_LIB_FILES)
export CORNERS        := ss ff

# Flops without a scan twin, latches and the weakest cells stay out of
# synthesis and repair. Scan flops and the lockup latch come only from the
# scan script, clock gates only from the RTL and synthesis's gating.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*

# Signals and clocks stay on M1 to M7; M8 and M9 carry the supplies.
export MIN_ROUTING_LAYER     := M2
export MAX_ROUTING_LAYER     := M7
export MIN_CLK_ROUTING_LAYER := M4

# ==============================================================================
# synthesis
# ==============================================================================
export SYNTH_TOP := $(DESIGN_NAME)
export SDC_FILE  := constraints/fpc_flow.sdc

# Enables of banks of 8 bits or more on clk become clock gates. A gate takes
# up to 64 bits, which one or two leaves of the tree serve below it, where 128
# bits took a root buffer and leaves. With 16 bits or fewer a gate, the free
# tree fed 476 small gates and the cell power fell 8.5% against 14.5% with 128.
# The port registers on both clocks and the whole cfg_clk domain keep the free
# clock.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
GATE_MIN_BITS   := 8
GATE_MAX_BITS   := 64
GATE_EXCEPT     := u_cfg_port u_ingest.port_* u_retire.port_* u_compare.vrd_* \
                   u_regs.access_* u_regs.read_data u_regs.acknowledge

# Every constraint file that the layout constraints read.
SDC_FILES = $(sort $(SDC_FILE) constraints/fpc_flow.sdc)

# Design file, sign-off configuration, constraints of each mode and
# committed views.
DESIGN_FILE    := design.json
SIGNOFF_CONFIG := signoff/fpc.toml
FUNC_SDC       := constraints/fpc_func.sdc
SHIFT_SDC      := constraints/fpc_shift.sdc
HANDOFF_DIR    := handoff
VIEW_SUMS_DOC  := doc/release_views.rst
mode_sdc        = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

# ==============================================================================
# floorplan
# ==============================================================================
# L outline: the bounding box, the south leg's height and the west leg's
# width, in um. The notch above the south leg and east of the west leg
# belongs to the neighbouring block.
export DIE_WIDTH        := 141.048
export DIE_HEIGHT       := 190.08
export SOUTH_LEG_HEIGHT := 101.52
export WEST_LEG_WIDTH   := 80

export MACRO_HALO    := 2.0
export MACRO_CHANNEL := 4.5
export MIN_ROW_WIDTH := 14
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE  := 25
export IO_PLACER_H   := M4
export IO_PLACER_V   := M5

# The signal pins are frozen at release 1.3's abstract, which the parent has
# placed. The pin placer picks positions from the netlist, and for the gated
# netlist it moved 226 of the 350 pins.
export PIN_PLACEMENT_LEF := handoff/fpc.lef

# ==============================================================================
# power grid
# ==============================================================================
export PDN_STRAP_PITCH := 10.8
export PDN_M9_WIDTH    := 1.0
export PDN_M9_OFFSET   := 2.7

# M8 straps stand half a row off the rails, VDD 19 rows above VSS.
export PDN_M8_PITCH    := 10.8
export PDN_M8_WIDTH    := 0.128
export PDN_M8_OFFSET   := 2.295
export PDN_M8_ROWS     := 19

# ==============================================================================
# scan
# ==============================================================================
export SCAN_CHAINS       := 16
export SCAN_BALANCE      := 10
export SCAN_LOCKUP_CELL  := DLLx1_ASAP7_75t_R
export SCAN_END_INVERTER := INVx2_ASAP7_75t_R

# ==============================================================================
# placement
# ==============================================================================
export PLACE_DENSITY := 0.62

# ==============================================================================
# clock tree
# ==============================================================================
export CTS_ROOT_BUFFER   := BUFx12f_ASAP7_75t_R
export CTS_BUFFERS       := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_MAX_SKEW      := 40
export CTS_MAX_SINK_SLEW := 60

# Leaves take at most 40 pins and aim at 55 ps of slew at SS, which cut the
# tree from 10 levels to 8.
export CTS_TREE_ARGS     := -sink_clustering_size 40 -max_slew 55

# The top of the tree, above the gates, spans the whole L.
export CTS_TOP_ROOT_BUFFER := BUFx24_ASAP7_75t_R
export CTS_TOP_BUFFERS     := $(CTS_BUFFERS) BUFx16f_ASAP7_75t_R

# Once the top is built, each leaf buffer and then each gate takes the
# smallest of these cells that keeps the slew at its pins at SS within the
# builder's aim at the registers (4/5 of the 60 ps limit).
export CLOCK_LEAF_CELLS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_GATE_STEPS := ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
export CLOCK_LEAF_SLEW  := 48
export CLOCK_BRANCH_CELLS := $(CTS_TOP_BUFFERS) BUFx24_ASAP7_75t_R

# A gate that drives its subtree takes the size of the root buffer it
# replaces. These sizes are used at this step alone and stay out of synthesis
# and repair.
export CLOCK_GATE_SIZES := BUFx12f_ASAP7_75t_R ICGx5_ASAP7_75t_R BUFx8_ASAP7_75t_R ICGx5_ASAP7_75t_R \
                           BUFx6f_ASAP7_75t_R ICGx5_ASAP7_75t_R BUFx4_ASAP7_75t_R ICGx3_ASAP7_75t_R

# Banks and leaf groups are moved toward the register median at SS in up to
# five rounds, a capture group never past its launcher plus the tolerance
# (free groups keep a wider one), launchers delayed by 40 ps a round at most
# and the groups behind the data inputs aimed 10 ps early. Delay buffers and
# pads take the cell from the list whose trial arrival comes nearest the aim;
# the list holds the small buffers alone, since the fast ones behind the
# gates and in the pads drew 0.5 mW in the release's 1.7 candidate. Leaves
# keep their sizes (larger leaves for late banks drew 0.7 mW there); a late
# bank may take a larger gate of the gate steps, and a leaf of its own for
# registers that share a cell with gates takes one of the leaf cells.
export CLOCK_BALANCE_TOLERANCE  := 3
export CLOCK_FREE_TOLERANCE     := 10
export CLOCK_LAUNCH_LIMIT       := 40
export CLOCK_PORT_LEAD          := 10
export CLOCK_PORT_INPUTS        := issue_* ret_*
export CLOCK_DELAY_CELLS        := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
export CLOCK_BALANCE_LEAF_CELLS := $(CLOCK_LEAF_CELLS)
export CLOCK_PAIR_WINDOW        := 5
export CLOCK_BALANCE_ROUNDS     := 5

# The clock structure check holds every class below release 1.5's deepest
# (10 free, 11 behind gates, in the derivative) and the port registers within
# 50 ps of the mean at SS, the range of release 1.5's (-22.5 to +42.5 ps at
# sign-off).
CLOCK_DEPTH_LIMITS := free 8 one_gate 9 two_gates 10
export CLOCK_PORT_SPREAD := 50

export CLOCK_WIRE_LAYER  := M4
export HOLD_SLACK_MARGIN := 15

# The ECO round (make ECO=1) steps up the leaf buffer of each port register
# clocked within ECO_PORT_SPREAD_MARGIN of CLOCK_PORT_SPREAD after the mean,
# and puts delay buffers in front of each flop pin whose hold path starts at an
# input port and keeps less than the hold margin at either corner, one buffer
# a step, with the port budgets read against the routed parasitics as at
# sign-off.
export ECO_HOLD_CELL  := BUFx2_ASAP7_75t_R
export ECO_HOLD_STEPS := 3
export ECO_PORT_SPREAD_MARGIN := 5

# Repair aims 80 ps past zero. Aiming at zero, it stopped with the longest
# lane, rounder and table paths at 40 to 55 ps after routing.
export SETUP_SLACK_MARGIN := 80

# The memories' clock buffers hang three levels above the nearest register
# leaf, so that a memory is clocked ahead of the registers that write it. Its
# inputs need 50 ps of hold, and its read paths gain the lead. With the leaves
# sized by load, two levels left the memories 6 ps ahead of their writers at
# FF and cost 441 hold buffers on the SRAM pins of the release, three 290
# fewer in all.
export MEMORY_CLOCK_LEVEL := 3

# cfg_clk's root takes delay cells until its mean arrival at FF or SS is within
# this many ps of clk's.
export CFG_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_R
export CFG_CLOCK_BALANCE    := 10

# ==============================================================================
# routing and fill
# ==============================================================================
# An LVT cell returns to RVT where every path through it keeps this many ps at
# SS, above the worst slack of every build after routing, so that the swap
# takes no setup margin from the block.
export LEAKAGE_SLACK := 120

export ROUTE_ADJUSTMENT := 0.25
FILL_MASTERS            := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS       := $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# ==============================================================================
# hand-off views
# ==============================================================================
# Timing views and the hand-off constraints are those of the functional mode.
export VIEW_SDC       = $(FUNC_SDC)
VIEW_SDC_FILES         = $(sort $(VIEW_SDC) $(SDC_FILES) $(FUNC_SDC) $(SHIFT_SDC))
KLAYOUT_TECH          := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS              := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY       := fake.*

# ==============================================================================
# reports and checks
# ==============================================================================
export ACCUMULATOR_REGISTER  := sum
export UTILIZATION_TARGET    := 54
export UTILIZATION_TOLERANCE := 4
export SLVT_SHARE_MAX        := 25

# The outline is frozen with the abstract that the parent has placed.
export FROZEN_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef

# ==============================================================================
# spare cells
# ==============================================================================
# One spare group: cell:count, RVT only. Flops are the registers' scan flop.
export SPARE_GROUP    := NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 \
                         AO22x1_ASAP7_75t_R:1 OA22x2_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2
export SPARE_TIE_CELL := TIELOx1_ASAP7_75t_R

# A group in each 30 um square of the grid that rows cover at least half of,
# and one beside the registers of the register unit, the compare and verdict
# logic and ingest's record checks, where specification changes land.
export SPARE_PITCH    := 30
export SPARE_UNITS    := regs:u_regs.* verdict:u_compare.verdict_* records:u_ingest.*malformed*
