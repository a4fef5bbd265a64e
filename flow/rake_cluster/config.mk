# ==============================================================================
# config.mk
# ORFS settings of the finger-cluster partition
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOOKS        := $(PROJECT_ROOT)/flow/rake_cluster
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = rake_cluster
export DESIGN_NICKNAME = rake_cluster
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN_JSON := $(PROJECT_ROOT)/designs/rake_cluster.json
RTL_FILES   := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

export CLUSTER_FUNC_SDC = $(PROJECT_ROOT)/constraints/rake_cluster/func.sdc
export SDC_FILE         = $(HOOKS)/flow_constraints.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SRAM_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_VIEW)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_VIEW)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEW)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEW)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEW)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Every stage after synthesis loads both corners. Synthesis maps against the
# slow one, where the period binds.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform appends its own list. ABC would otherwise take input pads for
# buffers wherever the pad library is loaded.
export DONT_USE_CELLS = sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is sized from the measured area of cells and macros. Its width is
# the banks' width plus the east channel.
export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_EAST_CHANNEL = 190
export FLOORPLAN_BANK_CHANNEL = 70

# The kit's bank draws NWell, Metal2 and Metal4 up to its upper edge, so two
# banks placed edge to edge break NW.b and M2.b. Banks 1 and 2 keep this gap,
# more than the 1.80 um that NW.b1 asks between NWells of different nets.
export FLOORPLAN_BANK_GAP     = 2.00
export CORE_MARGIN            = 10
export MACRO_PLACE_HALO       = 10 10

export PRE_FLOORPLAN_TCL   = $(HOOKS)/floorplan.tcl
export MAKE_TRACKS         = $(COMMON_HOOKS)/make_tracks.tcl
export FASTROUTE_TCL       = $(COMMON_HOOKS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export TAPCELL_TCL         = $(HOOKS)/tapcell.tcl
export PDN_TCL             = $(HOOKS)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

export PRE_IO_PLACEMENT_TCL  = $(HOOKS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place.tcl
export PRE_RESIZE_TCL        = $(COMMON_HOOKS)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/detail_place.tcl

export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT   = 100

# Every input pin but the clock gets a diode, which must stand within this
# distance of the pin after placement
export PORT_DIODE          = sg13g2_antennanp
export PORT_DIODE_DISTANCE = 50

# Repair splits nets longer than this, so that no repair buffer drives a
# long lower-metal wire to a lone gate
export REPAIR_MAX_WIRE_LENGTH = 400

# Spare cells for metal-only ECOs, one cluster of the mix in each cell of a
# grid of columns by rows over the rows' extent. The flop is the master that
# scan insertion uses.
export SPARE_GRID  = 4 4
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 \
                     xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 \
                     inv sg13g2_inv_1 buf2 sg13g2_buf_2 buf8 sg13g2_buf_8 flop sg13g2_sdfrbpq_1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair waits for the port budgets that the built tree gives
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.15
export POST_CTS_TCL           = $(COMMON_HOOKS)/post_cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_HOOKS)/global_route_antennas.tcl

# Memory inputs on nets that span more than this get a diode beside the pin
export MEMORY_DIODE      = sg13g2_antennanp
export MEMORY_DIODE_SPAN = 150

# Antenna repair aims 30% below the rule's ratio, since a stricter reading
# than the kit's deck counts a gate on a long lower wire over it
export ANTENNA_RATIO_MARGIN = 30

# Routed parasitics exceed the global route's estimate on the long channel
# nets, so repair leaves margin in slew, load and hold. A margin of 0.05 ns
# left the bank inputs 0.097 ns short of hold after routing, and with no
# load margin a bank output drove 64.9 fF against its 64 fF limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Detailed route and finishing
# ------------------------------------------------------------------------------

# Decap cells beside the macros break rule M1.b, so the fill is fill cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
