# ==============================================================
# config.mk
# Layout settings of the burst synchronizer, by stage
# ==============================================================

# --------------------------------------------------------------
# Kit and views
# --------------------------------------------------------------

export DESIGN_NAME     = zonda_bsy
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF          = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(MACRO_LEF)
export SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS     = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# As synthesis: LVT with its flops and SLVT logic. RVT logic is loaded
# for the threshold swap of the ECO stage alone, and DONT_USE_CELLS
# keeps it from every repair. Its INVBUF part also holds the port
# drivers that the constraints name.
lib_dir   = $(PLATFORM_DIR)/lib/NLDM
lib_logic = INVBUF_$(1)_SS_nldm_220122 SIMPLE_$(1)_SS_nldm_211120 \
            AO_$(1)_SS_nldm_211120 OA_$(1)_SS_nldm_211120
export SLOW_LIB_FILES  = \
    $(foreach group,$(call lib_logic,LVT) SEQ_LVT_SS_nldm_220123 $(call lib_logic,SLVT) \
      $(call lib_logic,RVT),$(wildcard $(lib_dir)/asap7sc7p5t_$(group).lib*)) \
    $(MACRO_LIB)

export DONT_USE_CELLS  = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Core area covers cells after the scan swap, taps and macros
export CORE_UTILIZATION  ?= 53
export CORE_ASPECT_RATIO ?= 0.5
export CORE_MARGIN       = 1.08
export PLACE_SITE        = asap7sc7p5t

# Outline of release 1.0, kept so that pins and SRAM columns stay in
# place. The floorplan log prints the derived outline beside it.
export CORE_SIZE         ?= 212.274 106.920

# Slot that the die must fit, as a name (height, width or area) followed
# by its least and most value in um or um2. Release 1.0's outline, to
# the nm, so that a level that keeps it fails if the die moves.
export DIE_SLOT          ?= height 109.08 109.08 width 214.434 214.434

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Banks stand in three columns of two, mirrored so that their pins
# face east. A variant may set its own SRAM and arrangement first.
export MACRO_MASTER      ?= fakeram_256x64
MACRO_LEF                ?= $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
MACRO_LIB                ?= $(lib_dir)/$(MACRO_MASTER).lib
MACRO_MODEL              ?= sim/$(MACRO_MASTER).sv
export MACRO_COLUMNS     ?= 3
export MACRO_STACK       ?= 2
export MACRO_ORIENTATION ?= MY
export MACRO_PIN_SIDE    ?= east
export MACRO_PLACE_HALO  ?= 1 1
export MACRO_CHANNEL     ?= 9
export MACRO_BAND_MIN    ?= 80
export MACRO_BAND_CENTER ?= 0.5
export MACRO_GRID_X      ?= 0.432
export MACRO_GRID_Y      ?= 0.048

# Through bus on M4 and M6, half of the tracks, above and below the columns
export THRU_BUS_PORTS     = thru_in_*
export THRU_BUS_LAYERS    = M4 M6
export THRU_TRACK_SHARE   ?= 0.5
export THRU_BAND_MIN      ?= 4.32

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

export IO_PLACER_H        = M4 M6
export IO_PLACER_V        = M5 M7
export PINS_WEST          = smp_* thru_in_*
export PINS_EAST          = sym_* thru_out_*
export PINS_NORTH         = ring_* slot_start rst_n scan_* clk ring_clk
export PINS_CLOCK         = clk ring_clk
export PIN_CLOCK_SPAN     ?= 4.0

# Every pin, the scan pins too, as in the view of release 1.0
export PIN_PLAN           ?= flow/pins_release_1_0.txt

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------

export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE       = 25
export TAP_REACH          = 30

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

export PDN_TCL            = flow/pdn.tcl
export PDN_PIN_LAYER      = M9
export PDN_MESH_PITCH     ?= 10.8
export PDN_MESH_WIDTH     ?= 1.6
export PDN_M7_WIDTH       ?= 0.544
export PDN_V6_CUT_PITCH   = 0.078
export PDN_V8_CUT_PITCH   = 0.114

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

# M8 and M9 carry the power mesh alone
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

export SCAN_FLOP_FROM     = DFFHQNx
export SCAN_FLOP_TO       = SDFHx
export SCAN_ENABLE        = scan_en
export SCAN_TIE_CELL      = TIELOx1_ASAP7_75t_L L
export SCAN_CLOCK_CHAINS  = clk:15 ring_clk:1
export SCAN_STITCH        = 1
export SCAN_ASYNC_PORTS   = rst_n ring_rst_n
export SCAN_OUT_BUFFER    = BUFx2_ASAP7_75t_L A Y
export SCAN_LEAF_ORDER    = arrival

# --------------------------------------------------------------
# Revision ties and spare cells
# --------------------------------------------------------------

export REVISION_TIES      = u_ring.u_revision.*
export REVISION_BITS      = 8
export REVISION_SOURCE    = rtl/zbsy_revision.sv

# Groups keep every standard-cell point within SPARE_REACH of a group
# center along the axes. The grid is laid for 1 um less, which the
# legalizer may take when it moves a group. Groups near the ring node
# get a ring_clk flop.
export SPARE_REACH        = 20
export SPARE_GRID_REACH   = 19
export SPARE_TIE          = TIELOx1_ASAP7_75t_L L
export SPARE_GATES        = nand2 NAND2x1_ASAP7_75t_L 2  nor2 NOR2x1_ASAP7_75t_L 2 \
                            inv INVx2_ASAP7_75t_L 1  aoi22 AOI22x1_ASAP7_75t_L 1 \
                            oai22 OAI22x1_ASAP7_75t_L 1  ao22 AO22x1_ASAP7_75t_L 1 \
                            xor2 XOR2x1_ASAP7_75t_L 1
export SPARE_FLOP         = SDFHx1_ASAP7_75t_L
export SPARE_CLOCK        = clk
export SPARE_RING_CLOCK   = ring_clk
export SPARE_RING_MIN     = 20

# --------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------

export PLACE_DENSITY       ?= 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export TIE_SEPARATION      = 1.08
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100
export DETAIL_PLACE_MAX_DISPLACEMENT = 20

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

export REPORT_PATH_COUNT   = 10
export PICTURE_RESOLUTION  = 0.2
export REPORT_LOOPS        = timing:u_drain.u_timing_acc.pos_q* phase:u_drain.u_phase_acc.phase_q*

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, with
# the same Vt mix. The SRAM has one view, which serves both.
export CORNERS         = slow fast
export FAST_LIB_FILES  = $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
export SHIFT_SDC_FILE  = constraints/$(DESIGN_NAME)_shift.sdc

# --------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------

# A gate is placed at the centroid of its registers after global
# placement. Before the tree, a gate with more than ICG_CLONE_SINKS
# registers is copied, one copy for each location group. The tree
# builder fills leaf clusters with up to 64 registers, so a copy heads
# about four leaf buffers under one driver level, about 30 um across at
# this density. A single gate over 2,000 registers spread across the
# die starts its branch from one point, far from most of them.
export ICG_CELL_PATTERN     = ICG*
export ICG_OUTPUT_PIN       = GCLK
export ICG_TEST_PIN         = SE
export ICG_CLONE_SINKS      = 256

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# Clock wires are estimated on M5, which the tree's upper levels take
export CTS_WIRE_LAYER       = M5
export CTS_BUF_CELL         = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST         = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                              BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW         = 25
export MACRO_CLOCK_PIN      = clk
export MACRO_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_L

# The SRAMs are fed from six tree levels above the registers, through a
# feed buffer and their own, about 100 ps ahead of the registers at SS
# once extracted, so that their 50 ps input hold needs no hold cell.
# Four levels without a feed buffer left 316 inputs short of the margin.
# A level can take single SRAMs by pattern pairs in MACRO_CLOCK_FEEDS
# (a level or a tree net), and a delay cell by MACRO_CLOCK_DELAY.
export MACRO_CLOCK_LEVELS   ?= 6
export MACRO_CLOCK_FEEDS    ?=
export MACRO_CLOCK_DELAY    ?=

# Leaf buffers whose registers arrive later than the mean by more than
# this many ps at FF are hung one tree level higher; empty for none
export TREE_LATE_LIMIT      ?=

# Pairs of a capture gate pattern and a launch register pattern, each
# gate hung where it shares the launch registers' clock path; empty for
# none
export GATE_SHARED_FEEDS    ?=
export SMALL_TREE_BUFFER    = BUFx4f_ASAP7_75t_L
export PORT_BUFFER_CELL     = BUFx2_ASAP7_75t_L

# Repair margins from the tree on. With no setup margin, two runs that
# differed only in three port buffers ended 13 and 30 ps above it once
# extracted.
export TREE_SETUP_SLACK_MARGIN = 15
export HOLD_BUFFER_PERCENT     = 20

# Hold margins by mode. From the tree estimate to the final extraction,
# the hold slack of scan links moved by -3.7 ps at the first percentile,
# and that of functional inputs by -14.4 ps (baseline rebuild of commit
# 38d17d5). Ends that move further are repaired again on global routes
# and by the ECO stage on extracted wires. The functional mode also
# times the scan links, so a functional margin over about 13 ps pads
# links within one leaf as well.
export HOLD_SLACK_MARGIN       = 10
export SHIFT_HOLD_SLACK_MARGIN = 4

# Hold delay cells, barred by the platform's *xp* pattern, serve hold
# repair alone
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                    HB4xp67_ASAP7_75t_L

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

# Full track capacity. At the platform's 0.25, global routing left 548
# tracks over on M6 between the banks, where detailed routing had room.
export ROUTING_LAYER_ADJUSTMENT     ?= M2-M7 0
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# --------------------------------------------------------------
# Fill and extraction
# --------------------------------------------------------------

# Fill of each Vt, so that every gap takes the implant beside it
export FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

# The kit has no layout of the SRAM, which stays a black box
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES         = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY   = fakeram_.*

# --------------------------------------------------------------
# ECO
# --------------------------------------------------------------

# A routed end under the hold margin starts a round, as does any miss.
# 8 ps keeps the hold of the routed block where it stood before the
# hold cells were cut (7.5 ps at FF in run 13).
export ECO_ROUNDS       = 2
export ECO_HOLD_MARGIN  = 8

# --------------------------------------------------------------
# Threshold swap
# --------------------------------------------------------------

# After the fix rounds, logic cells move from SLVT to LVT and from LVT
# to RVT where setup at SS in both modes keeps VT_RECOVERY_MARGIN. An
# ECO wire of up to 40 um through a spare costs 10 to 15 ps at SS, so
# 30 ps leaves room for one such change on any path. Each pass takes
# cells whose slack exceeds the margin by the guard times the cell's
# added delay, in order of leakage saved per ps, in batches that are
# halved down to VT_RECOVERY_MIN_BATCH when they break a limit.
export VT_RECOVERY_MARGIN    = 30
export VT_RECOVERY_GUARDS    = 6 3 1
export VT_RECOVERY_BATCH     = 2000
export VT_RECOVERY_MIN_BATCH ?= 100

# The FF views of these RVT cells have an arc that the SS views lack,
# which the timer passes by at FF, so hold through them would go
# unchecked
export VT_RECOVERY_SKIP      = XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R \
                               XNOR2x2_ASAP7_75t_R
