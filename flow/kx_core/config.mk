# Partition kx_core
export KX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = kx_core
export PLATFORM = ihp-sg13g2

# Fix the thread count of every stage, so that neither the command line nor the machine can change the
# databases that a build gives
override export NUM_CORES = 8

# Sources
export KX_RTL ?= $(KX_ROOT)/rtl
export VERILOG_FILES = $(filter-out %/kx_chip.sv %/kx_pad_%.sv,$(sort $(wildcard $(KX_RTL)/kx_*.sv)))
export SDC_FILE = $(KX_ROOT)/constraints/kx_core.sdc
export KX_SDC = $(SDC_FILE)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573

# Floorplan
export PRE_FLOORPLAN_TCL = $(KX_ROOT)/flow/kx_core/setup.tcl
export POST_FLOORPLAN_TCL = $(KX_ROOT)/flow/kx_core/floorplan.tcl
export MAKE_TRACKS = $(KX_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(KX_ROOT)/flow/lib/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = $(KX_ROOT)/flow/kx_core/rows.tcl
export PDN_TCL = $(KX_ROOT)/flow/kx_core/pdn.tcl
# Spare cell groups and the revision tie pairs, fixed before global placement
export POST_PDN_TCL = $(KX_ROOT)/flow/kx_core/spares.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(KX_ROOT)/flow/kx_core/scan.tcl
export POST_DETAIL_PLACE_TCL = $(KX_ROOT)/flow/kx_core/eco.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KX_ROOT)/flow/kx_core/clock_pre.tcl
export POST_CTS_TCL = $(KX_ROOT)/flow/kx_core/clock.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(KX_ROOT)/flow/kx_core/route_pre.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(KX_ROOT)/flow/kx_core/route_post.tcl

# Detailed route and fill
# Decaps go into the free rows before detailed routing, with room left beside the logic. Antenna repair
# after detailed routing needs free sites for its diodes, so fill cells come after it. The largest fill
# cells carry the most Activ and GatPoly.
export PRE_DETAIL_ROUTE_TCL = $(KX_ROOT)/flow/kx_core/decap.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(KX_ROOT)/flow/kx_core/route_eco.tcl

# Metal fill on Metal1 to Metal4, so that the partition meets the density windows on its own. The
# platform sets its own rules for every layer up to TopMetal2 after this file is read, and TopMetal2 over
# the partition belongs to the top's supply straps, so these rules override it. Metal5 is left to the
# top's fill: with the partition's own as well, the die held 62.5% Metal5, over the 60% maximum.
export USE_FILL = 1
override export FILL_CONFIG = $(KX_ROOT)/flow/kx_core/fill.json
