# ==============================================================================
# config.mk
# ORFS settings of the Faial-RAKE top level
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOOKS        := $(PROJECT_ROOT)/flow/faial_rake
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = faial_rake
export DESIGN_NICKNAME = faial_rake
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

DESIGN_JSON := $(PROJECT_ROOT)/designs/faial_rake.json
RTL_FILES   := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))

# The partition is a black box that its Liberty view describes. The file that
# defines it is left out, since the frontend would otherwise hand its genvars
# to the black box as parameters that the view lacks.
export PARTITION_MASTER = rake_cluster
PARTITION_FILE          := $(shell cd $(PROJECT_ROOT) && grep -l -E '^module[[:space:]]+$(PARTITION_MASTER)\b' $(RTL_FILES))

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PARTITION_FILE),$(RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang

export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/faial_rake/func.sdc
export SDC_FILE     = $(HOOKS)/flow_constraints.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Views of the placed partition, one corner a file
export PARTITION_VIEW = $(PROJECT_ROOT)/build/rake_cluster_abstract

# The top's own memories are the design's macros that the partition lacks
DESIGN_MACROS      := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" $(DESIGN_JSON))
PARTITION_MEMORIES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" $(PROJECT_ROOT)/designs/rake_cluster.json)
TOP_MEMORIES       := $(filter RM_IHPSG13_%,$(filter-out $(PARTITION_MEMORIES),$(DESIGN_MACROS)))
SRAM_VIEW          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(foreach name,$(TOP_MEMORIES),$(SRAM_VIEW)/lef/$(name).lef) \
                              $(PARTITION_VIEW)/$(PARTITION_MASTER).lef
export ADDITIONAL_GDS       = $(foreach name,$(TOP_MEMORIES),$(SRAM_VIEW)/gds/$(name).gds) \
                              $(PROJECT_ROOT)/build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(TOP_MEMORIES),$(SRAM_VIEW)/lib/$(name)_slow_1p08V_125C.lib) \
                              $(PARTITION_VIEW)/$(PARTITION_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach name,$(TOP_MEMORIES),$(SRAM_VIEW)/lib/$(name)_fast_1p32V_m55C.lib) \
                              $(PARTITION_VIEW)/$(PARTITION_MASTER)_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(TOP_MEMORIES),$(SRAM_VIEW)/lib/$(name)_typ_1p20V_25C.lib) \
                              $(PARTITION_VIEW)/$(PARTITION_MASTER)_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, and every later stage loads both.
# The partition's own memories are known to synthesis alone, so that the
# frontend passes over the partition's units, which it reads but never uses.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach name,$(PARTITION_MEMORIES),$(SRAM_VIEW)/lib/$(name)_slow_1p08V_125C.lib)

# These add to the platform's list. ABC would otherwise take input pads for
# buffers.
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

# The partitions set the die's width and the bottom of its height. The strip
# above them is sized from the measured area of the top's cells and memories.
# It is planned at 30%, since the sample bus, the load buses and the sums of
# four partitions run along it and the memories block Metal1 to Metal4; that
# gives the strip of about 420 um that the plan foresees.
export FLOORPLAN_PARTITION_CHANNEL = 30
export FLOORPLAN_CHANNEL_LIMIT     = 40
export FLOORPLAN_STRIP_UTILIZATION = 30
export FLOORPLAN_MIDDLE_ZONE       = 400
export CORE_MARGIN                 = 10

# Memory groups by instance name, each filled from west to east in name order
export FLOORPLAN_WEST_MEMORIES = u_capture/*
export FLOORPLAN_EAST_MEMORIES = u_profile/*

# Each unit's window follows its data flow (unit_windows.tcl). The sample
# register and the AGC are held within 400 um of the ADC pins through global
# placement, leaving a band of 30 um at the pins to the port buffers. Other
# windows reach 400 um either side of the landmark that they serve.
export FLOORPLAN_ADC_UNITS  = u_sample_in u_agc
export FLOORPLAN_ADC_DEPTH  = 400
export FLOORPLAN_PIN_BAND   = 30
export FLOORPLAN_UNIT_REACH = 400

# North pins stop this far from a memory's edge, its 10 um keep-out and as
# much again for the pins' own buffers
export FLOORPLAN_PIN_CLEARANCE = 20

export PRE_FLOORPLAN_TCL    = $(HOOKS)/floorplan.tcl
export MAKE_TRACKS          = $(COMMON_HOOKS)/make_tracks.tcl
export FASTROUTE_TCL        = $(COMMON_HOOKS)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/unit_regions.tcl
export MACRO_PLACE_HALO     = 10 10
export TAPCELL_TCL          = $(HOOKS)/tapcell.tcl
export PDN_TCL              = $(HOOKS)/pdn.tcl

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
export POST_DETAIL_PLACE_TCL = $(HOOKS)/detail_place.tcl

# Regional clock gates by instance name, placed on the trunk by script
export REGIONAL_GATES = u_clock/*

export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT   = 100

# Repair splits nets longer than this, so that no repair buffer drives a
# long lower-metal wire to a lone gate
export REPAIR_MAX_WIRE_LENGTH = 400

# Spare cells for metal-only ECOs, one cluster of the mix in each cell of a
# grid of columns by rows over the rows' extent. The flop is the master that
# scan insertion uses.
export SPARE_GRID  = 7 2
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 \
                     xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 \
                     inv sg13g2_inv_1 buf2 sg13g2_buf_2 buf8 sg13g2_buf_8 flop sg13g2_sdfrbpq_1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The trunk and H-tree are built by script ahead of the tree builder, which
# then grows only the trees below the trunk's leaves
export PRE_CTS_TCL         = $(HOOKS)/clock_trunk.tcl
export CLOCK_MUX_BB        = u_clock/u_bb_mux/u_mux
export CLOCK_MUX_CFG       = u_clock/u_cfg_mux/u_mux
export PARTITION_CLOCK_PIN = clk_bb
export TRUNK_BUFFER        = sg13g2_buf_16
export TRUNK_TAP_BUFFER    = sg13g2_buf_8
export TRUNK_ROW_OFFSET    = 3

# The Liberty fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Trees are padded to the partitions' insertion before repair, and repair
# waits for the port budgets that the padded tree gives
export TRUNK_PAD_BUFFER       = sg13g2_buf_4
export TRUNK_PAD_LIMIT        = 40
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.15

# Detailed routing took 0.63 ns from the combiner's worst path, whose mask
# flop drives its long nets with a weak output. Repair after the tree and
# after global routing therefore leaves 0.3 ns of setup margin.
export SETUP_SLACK_MARGIN     = 0.3
export POST_CTS_TCL           = $(HOOKS)/post_cts.tcl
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
export PARTITION_DIODE      = sg13g2_antennanp
export PARTITION_OUTPUT_BUFFER = sg13g2_buf_8

# The top's own inputs get a diode at the pin, as the partition's do
export PORT_DIODE          = sg13g2_antennanp
export PORT_DIODE_DISTANCE = 50

# Routed parasitics exceed the global route's estimate on the long strip
# nets, as in the partition, so repair leaves margin in slew
export SLEW_MARGIN = 20

# ------------------------------------------------------------------------------
# Detailed route and finishing
# ------------------------------------------------------------------------------

# Decap cells beside the memories break rule M1.b, so the fill is fill cells
# only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
