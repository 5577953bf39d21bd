# ----------------------------------------------------------------------------
# config.mk
# Flow settings for usrx on ASAP7
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = usrx
export DESIGN_NICKNAME = usrx

# Sources come from design.json, read once.
DESIGN_JSON ?= design.json
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export VERILOG_INCLUDE_DIRS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('inc') or []))")
endif

export SDC_FILE        = flow/usrx_flow.sdc
export USRX_FLOW_SDC   = flow/usrx_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ============================================================================
# Libraries and corners
# ============================================================================
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# ABC maps without its fanout buffers (flow/synth.tcl), since timing-driven
# global placement removes every synthesis buffer before it repairs the
# placed nets. Ports of kept modules that share a driver are joined by
# assignments, not buffers, for the same reason.
export SYNTH_SCRIPT            = flow/synth.tcl
export SYNTH_INSBUF            = 0
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 889

# The stock full and half adder map gives slow carry chains at this clock.
export ADDER_MAP_FILE =

# ============================================================================
# Floorplan
# ============================================================================
# The outline is frozen. It was derived at 54% utilization from the
# synthesized area of the release 1.1 netlist without synthesis buffers,
# 17,121.8 um2 of cells at scan size and 8,778.0 um2 of macros, which the
# eight-row grid puts at 54.6% (make outline; specification, sections 12
# and 14.6), and the floorplan check reports what utilization a new netlist
# gives in it.
export DIE_AREA           = 0 0 272.160 181.440
export CORE_AREA          = 2.160 2.160 270.000 179.280
export USRX_UTILIZATION   = 54
export USRX_DIE_MARGIN    = 2.16
export POST_FLOORPLAN_TCL = flow/floorplan.tcl

# With the synthesis fanout unbuffered (up to 2,703 loads a net), the stock
# floorplan step's sizing-only timing repair read -5.3 ns and made no
# progress. The step removes buffers instead, as global placement does, and
# placement repairs the nets.
export REMOVE_ABC_BUFFERS = 1

export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = flow/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export FASTROUTE_TCL      = flow/fastroute.tcl

# Repair at global route holds off the nets that cross an SRAM inside the
# macro row, since their incremental reroute can stop the run (GRT-0183).
# After the stage, nets with a pin over 90% of the slew limit on their
# routes are repaired on the placement estimate, which read 15% to 90% of
# their routed slew on run r16's global-route database, with a slew margin
# set by that ratio for each net (50% at least), while every other net is
# held, and only the changed nets are routed again; up to three rounds
# (flow/grt_release.tcl).
export USRX_GRT_SLEW_MARGIN        = 10
export USRX_GRT_REPAIR_SLEW_MARGIN = 50
export USRX_GRT_REPAIR_ROUNDS      = 3
export PRE_GLOBAL_ROUTE_TCL  = flow/grt_hold.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_release.tcl

# The router's default layer assignment kept long nets on M2 and M3: the
# worst path read -545 ps at global route against -42 ps with resistance
# taken into account.
export ENABLE_RESISTANCE_AWARE = 1

# Slew and capacitance are repaired with margin at placement and global
# route. In runs r04 and r07 the routed wires of 38 to 61 nets were longer
# than the estimate, and their pins read up to 425 ps against the 320 ps
# limit after extraction (percent of the limit).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================
export PRE_CTS_TCL            = flow/cts.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
# A register moved off a net that drives tree buffers joins the nearest
# register net within this reach (um), else gets a buffer of its own.
export USRX_CTS_REGISTER_REACH = 10
# Clock gates delayed by tree buffers where the hold and setup shortfall of
# the paths between their registers and the rest asks for it
# (flow/cts_balance.tcl, run r15). Tried at the tree stage only, so off.
export USRX_CTS_BALANCE ?= 0

# ============================================================================
# ECO on the routed database
# ============================================================================
# Optional first round (flow/eco_reroute.tcl, ECO_REROUTE=1 on make's
# command line): register clock pins above 60 ps at
# the slow corner move to the nearest register leaf within reach, or get a
# buffer of their own at the leaves' level. Slew and capacitance are
# repaired with margins for the repair's wire estimate, and hold with a
# margin of its own, small since the parasitics are extracted ones.
export USRX_ECO_CLOCK_SLEW         = 60
export USRX_ECO_CLOCK_REACH        = 10
export USRX_ECO_REPAIR_SLEW_MARGIN = 15
export USRX_ECO_REPAIR_CAP_MARGIN  = 10
export USRX_ECO_HOLD_MARGIN        = 5

# Swap round (flow/eco.tcl): setup margin covers the change of the
# swapped cells' own pin loads. Slew is judged against the 320 ps limit
# itself, to keep swaps few. Drivers of register clock pins above 60 ps at
# the slow corner are swapped too.
export USRX_ECO_SETUP_MARGIN = 10
export USRX_ECO_SLEW_MARGIN  = 0

# ============================================================================
# Reports
# ============================================================================
# The stock metrics run full timing reports after every step, minutes each at
# this size. The flow's own reports replace them.
export SKIP_REPORT_METRICS = 1

# The stock final report feeds the grid over every M7 strap, which shows
# little. The block is fed at the M8 crossings in flow/ir_check.tcl.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
