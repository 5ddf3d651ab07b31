# Top kx_chip
export KX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = kx_chip
export PLATFORM = ihp-sg13g2

# Fix the thread count of every stage, so that neither the command line nor the machine can change the
# databases that a build gives
override export NUM_CORES = 8

# Sources: the partition stays a black box, placed from its own abstract
export KX_RTL ?= $(KX_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(KX_RTL)/kx_*.sv))
export SYNTH_BLACKBOXES = kx_core
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_TYP_LIBS = $(foreach m,RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export SDC_FILE = $(KX_ROOT)/constraints/kx_chip.sdc
export KX_CORE_LEF ?= $(KX_ROOT)/build/flow/results/ihp-sg13g2/kx_core/base/kx_core.lef
export ADDITIONAL_LEFS = $(KX_CORE_LEF)

# Views of the routed partition for the top's layout: abstract, a timing view per corner and the GDS.
# Synthesis runs without them, since the partition is a black box there.
export KX_CORE_VIEWS ?=
export KX_CORE_GDS ?= $(KX_ROOT)/build/flow/results/ihp-sg13g2/kx_core/base/6_final.gds
ifneq ($(KX_CORE_VIEWS),)
  export KX_CORE_LEF = $(KX_CORE_VIEWS)/kx_core.lef
  export ADDITIONAL_GDS = $(KX_CORE_GDS)
  export ADDITIONAL_SLOW_LIBS = $(KX_CORE_VIEWS)/kx_core_slow_1p08V_125C.lib
  export ADDITIONAL_FAST_LIBS = $(KX_CORE_VIEWS)/kx_core_fast_1p32V_m40C.lib
  export ADDITIONAL_TYP_LIBS += $(KX_CORE_VIEWS)/kx_core_typ_1p20V_25C.lib
  export CORNERS = slow fast
endif

# Synthesis
export SYNTH_SCRIPT = $(KX_ROOT)/flow/kx_chip/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Join each pad's pin to its package port by a plain net, not a buffer
export SYNTH_INSBUF = 0

# Floorplan and pad ring
export FOOTPRINT_TCL = $(KX_ROOT)/flow/kx_chip/padring.tcl
export PRE_FLOORPLAN_TCL = $(KX_ROOT)/flow/kx_chip/setup.tcl
export POST_FLOORPLAN_TCL = $(KX_ROOT)/flow/kx_chip/floorplan.tcl
# The partition is placed by hand and fills the core, so the macro placer gets no halo to add round it
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(KX_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(KX_ROOT)/flow/lib/fastroute.tcl
export TAPCELL_TCL = $(KX_ROOT)/flow/kx_chip/rows.tcl
export PDN_TCL = $(KX_ROOT)/flow/kx_chip/pdn.tcl
export POST_PDN_TCL = $(KX_ROOT)/flow/kx_chip/ring.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Routing. The top has no standard cells of its own and no register, so nothing is repaired, and the
# nets from pads to the partition run on Metal2 to Metal5.
export SKIP_INCREMENTAL_REPAIR = 1

# The top has no rows, so no fill cells, and antennas are checked, not repaired
export FILL_CELLS =
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
