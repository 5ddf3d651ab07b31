# Kaolinite-DXC build

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
# The flow's configurations fix their own thread count. This one serves the views, sign-off and checks.
override NUM_CORES := 8
export TMPDIR := /tmp

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
  KX_ROOT=$(CURDIR) $(if $(KX_RTL),KX_RTL=$(KX_RTL))
CORE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/kx_core/config.mk
CHIP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/kx_chip/config.mk

# The name of a sign-off run in the board timing sheet: by default the commit that is built, with
# -dirty if the checkout has changes. A run that needs it stops before it builds anything if the name
# is empty.
ifeq ($(origin KX_RUN),undefined)
KX_RUN := $(shell git -C $(CURDIR) describe --always --dirty --abbrev=7 2>/dev/null)
endif
ifneq ($(filter signoff board-timing,$(MAKECMDGOALS)),)
ifeq ($(strip $(KX_RUN)),)
$(error KX_RUN is empty and no commit could be read: name the run, for example make signoff KX_RUN=signoff-12)
endif
endif

# A functional ECO's checks point these at its flow variant
CORE_VARIANT ?= base
CHIP_VARIANT ?= base
CORE_RESULTS = $(BUILD)/results/ihp-sg13g2/kx_core/$(CORE_VARIANT)
CORE_LOGS = $(BUILD)/logs/ihp-sg13g2/kx_core/$(CORE_VARIANT)
CORE_REPORTS = $(BUILD)/reports/ihp-sg13g2/kx_core/$(CORE_VARIANT)
CHIP_RESULTS = $(BUILD)/results/ihp-sg13g2/kx_chip/$(CHIP_VARIANT)
CHIP_LOGS = $(BUILD)/logs/ihp-sg13g2/kx_chip/$(CHIP_VARIANT)

.PHONY: all ci ci-chip ci-core chip chip-image chip-layers synth scan-replace floorplan place cts grt route finish resume eco core-views core-signoff chip-synth chip-floorplan \
  ci-flow check-flow check-floorplan core-abstract early early-core early-chip cell-counts timing image route-image clean

all: place chip-floorplan

# Partition stages
synth:
	$(CORE) synth

scan-replace: synth
	rm -f $(CORE_RESULTS)/1_3_scan_replace.ok
	$(CORE) run RUN_SCRIPT=$(CURDIR)/flow/lib/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace
	test -f $(CORE_RESULTS)/1_3_scan_replace.ok

floorplan: scan-replace
	$(CORE) floorplan

place: floorplan
	$(CORE) place

cts: place
	$(CORE) cts

grt: cts
	$(CORE) grt

route: grt
	$(CORE) route

finish: route
	$(CORE) finish

# Resume the partition at one stage (FROM = cts, grt, route or finish) and run it to the GDS. The flow's
# synthesis depends on the constraints file, so an edit of the constraints alone would otherwise start
# the partition again from the RTL.
FROM ?= cts
RESUME_cts = do-cts $(RESUME_grt)
RESUME_grt = do-grt $(RESUME_route)
RESUME_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(RESUME_finish)
RESUME_finish = do-finish do-gds
resume:
	test -n "$(RESUME_$(FROM))"
	$(CORE) $(RESUME_$(FROM))

# Routed ECO of the partition, written as the flow variant eco beside the routed results. With
# ECO_EDITS naming a Tcl file of edits (which may be empty), only those edits are made, otherwise the
# slack, slew and load are repaired with the margins below.
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/kx_core/eco
ECO_EDITS ?=
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_ENV = KX_ECO_ODB=$(CORE_RESULTS)/6_final.odb KX_ECO_EDITS=$(ECO_EDITS) \
  KX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) KX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  KX_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) KX_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)
eco:
	test -s $(CORE_RESULTS)/6_final.odb
	$(if $(ECO_EDITS),test -f $(ECO_EDITS))
	mkdir -p $(ECO_RESULTS)
	cp $(CORE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(CORE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_*.spef
	$(ECO_ENV) KX_ECO_STEP=extract $(CORE) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/kx_core/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	$(ECO_ENV) KX_ECO_STEP=route $(CORE) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/kx_core/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(CORE) FLOW_VARIANT=eco do-6_report do-gds

# Views of the routed partition for the top, one corner per session
CORE_VIEWS = $(CORE_RESULTS)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
core-views:
	test -s $(CORE_RESULTS)/6_final.odb
	mkdir -p $(CORE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  KX_ODB=$(CORE_RESULTS)/6_final.odb KX_SDC=$(CURDIR)/constraints/kx_core.sdc KX_CORNER=$$corner \
	    KX_VIEWS=$(CORE_VIEWS) openroad -exit -no_splash -threads $(NUM_CORES) \
	    -log $(CORE_LOGS)/views_$$corner.log scripts/core_views.tcl > /dev/null || exit 1; \
	  grep '^core_views' $(CORE_LOGS)/views_$$corner.log; \
	  test -s $(CORE_VIEWS)/kx_core_$$corner.lib || exit 1; \
	done
	KX_ODB=$(CORE_RESULTS)/6_final.odb KX_VIEWS=$(CORE_VIEWS) openroad -exit -no_splash \
	  -log $(CORE_LOGS)/views_abstract.log scripts/core_abstract.tcl > /dev/null
	test -s $(CORE_VIEWS)/kx_core.lef && test -s $(CORE_VIEWS)/kx_core.v

# Full sign-off of both levels from the RTL, the project's own checks on their results, and the hand-off
# views, pad list and board timing sheet. KX_RUN names the run in the sheet (by default the commit that
# is built), and SIGNOFF_ARGS=--record renews runs/signoff.csv. The top's layout and the checks on the layout run beside the partition's
# sign-off, which must end before the top's, since its levels and decks checks read the partition's
# report. Every step runs, whatever failed before it, and the target fails if any step failed.
.PHONY: signoff core-signoff chip-signoff own-checks
signoff: finish
	$(MAKE) core-views
	status=0; \
	$(MAKE) core-signoff > $(BUILD)/core_signoff.log 2>&1 & core=$$!; \
	$(MAKE) chip || status=1; \
	$(MAKE) layout-checks || status=1; \
	wait $$core || status=1; \
	cat $(BUILD)/core_signoff.log; \
	$(MAKE) chip-signoff || status=1; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) views pad-list || status=1; \
	$(MAKE) board-timing KX_RUN=$(KX_RUN) || status=1; \
	exit $$status

SIGNOFF_ARGS ?=
core-signoff:
	signoff run signoff/kx_core.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

chip-signoff:
	signoff run signoff/kx_chip.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# The own checks: those on the layout run beside the partition's sign-off, those on sign-off's results
# after both runs
.PHONY: layout-checks signoff-checks
own-checks: layout-checks signoff-checks

layout-checks:
	status=0; \
	for check in scan-sim reset-sim latency-note chip-layers tm2-space check-floorplan; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

signoff-checks:
	status=0; \
	for check in flat-timing em-check; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Top stages, on the partition's abstract
core-abstract: floorplan
	$(CORE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=2_5_abstract
	test -s $(CORE_RESULTS)/kx_core.lef

chip-synth: core-abstract
	$(CHIP) synth

chip-floorplan: chip-synth
	$(CHIP) floorplan

# Top layout on the routed partition's views. The top has no standard cells of its own to place and no
# register to clock, so its floorplan stands in for the placed and clocked database. The seal ring is
# drawn for the die that the floorplan gave, ahead of the GDS merge, and the metal fill follows it. Synthesis reads the abstract only:
# with the partition's timing view loaded as well, its black box would have two definitions.
CHIP_REPORTS = $(BUILD)/reports/ihp-sg13g2/kx_chip/$(CHIP_VARIANT)
CHIP_VIEWS = KX_CORE_VIEWS=$(CORE_VIEWS) KX_CORE_GDS=$(CORE_RESULTS)/6_final.gds
chip:
	test -s $(CORE_VIEWS)/kx_core.lef && test -s $(CORE_RESULTS)/6_final.gds
	rm -rf $(CHIP_RESULTS) $(CHIP_LOGS) $(CHIP_REPORTS) $(BUILD)/objects/ihp-sg13g2/kx_chip
	$(CHIP) KX_CORE_LEF=$(CORE_VIEWS)/kx_core.lef synth
	$(CHIP) $(CHIP_VIEWS) do-floorplan
	for stage in 3_place 4_cts; do \
	  cp $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_RESULTS)/$$stage.odb; \
	  cp $(CHIP_RESULTS)/2_floorplan.sdc $(CHIP_RESULTS)/$$stage.sdc; \
	done
	$(CHIP) $(CHIP_VIEWS) do-route do-finish
	scripts/sealring.sh $(CHIP_RESULTS)/6_final.def $(CHIP_RESULTS)/sealring.gds
	$(CHIP) $(CHIP_VIEWS) SEAL_GDS=$(CHIP_RESULTS)/sealring.gds do-gds
	scripts/chip_fill.sh $(CHIP_RESULTS)/6_final.gds $(CHIP_RESULTS)/kx_chip.gds

# Signal wiring layers of the routed chip: its ports stand on the bond pads' TopMetal2, and no signal
# wire may run above Metal5. The core ring must be TopMetal2 on every side.
CHIP_LAYERS_ODB ?= $(CHIP_RESULTS)/6_final.odb
chip-layers:
	KX_ODB=$(CHIP_LAYERS_ODB) KX_TOP_LAYER=Metal5 KX_RING_LAYER=TopMetal2 openroad -exit -no_splash -log $(CHIP_LOGS)/signal_layers.log \
	  scripts/signal_layers.tcl > /dev/null; result=$$?; grep '^signal_layers' $(CHIP_LOGS)/signal_layers.log; exit $$result

# The kit's rule TM2.bR on the chip's GDS: 5 um beside a TopMetal2 line wider than 5 um over a run of
# more than 50 um. The kit's deck finds it only beside a narrow line, so this check measures it.
.PHONY: tm2-space
tm2-space:
	$${PYTHON_EXE:-python3} scripts/tm2_wide_space.py --gds $(CHIP_RESULTS)/kx_chip.gds --top kx_chip

chip-image:
	scripts/layout_image.sh $(CHIP_RESULTS)/6_final.odb runs/kx_chip_route.png --layers Metal2,Metal3,Metal4,TopMetal1,TopMetal2 \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	  --lef $(CORE_VIEWS)/kx_core.lef

# Continuous integration: sign-off's bench checks, the partition flow and the early checks of both levels
# The chip's bench and mutants run beside the partition's bench, flow and early checks; the
# flow itself runs its stages one at a time, since ORFS writes some files as side effects
ci:
	$(MAKE) -j2 --output-sync=target ci-chip ci-core

ci-chip:
	signoff run signoff/kx_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_chip

ci-core:
	signoff run signoff/kx_core.toml --only lock,design,bench,coverage --out build/signoff_ci_core
	$(MAKE) ci-flow
	$(MAKE) early STAGE=3_3_place_gp

# Partition through global placement, then the flow's own checks and the floorplan rules
ci-flow:
	$(MAKE) floorplan
	$(CORE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) check-flow STAGE=3_3_place_gp
	$(MAKE) check-floorplan STAGE=3_3_place_gp

STAGE ?= 3_place
check-flow:
	KX_SDC=$(CURDIR)/constraints/kx_core.sdc scripts/check_flow.sh $(CORE_RESULTS)/$(STAGE).odb $(CORE_LOGS)

check-floorplan:
	KX_ROOT=$(CURDIR) KX_ODB=$(CORE_RESULTS)/$(STAGE).odb KX_CONFIG=$(CURDIR)/flow/kx_core/config.mk \
	  scripts/check_floorplan.sh $(CORE_LOGS)/check_floorplan.log

MODE ?= func
timing:
	KX_ODB=$(CORE_RESULTS)/$(STAGE).odb KX_SDC=$(CURDIR)/constraints/kx_core.sdc KX_MODE=$(MODE) \
	  openroad -exit -no_splash -log $(CORE_REPORTS)/timing_$(STAGE)_$(MODE).log scripts/report_timing.tcl > /dev/null
	grep -E '^timing|^worst slack|^tns' $(CORE_REPORTS)/timing_$(STAGE)_$(MODE).log

# Connection-to-write latency and hop slack of every bank pair, on a routed database
LATENCY_ODB ?= $(CORE_RESULTS)/6_final.odb
LATENCY_SDC ?= constraints/kx_core_func.sdc
LATENCY_WORK ?= build/latency_note
.PHONY: latency-note
latency-note:
	mkdir -p $(LATENCY_WORK)
	KX_ODB=$(LATENCY_ODB) KX_SDC=$(LATENCY_SDC) KX_WORK=$(LATENCY_WORK) openroad -exit -no_splash -threads 2 \
	  -log $(LATENCY_WORK)/latency_note.log scripts/latency_note.tcl > /dev/null; result=$$?; \
	grep -E '^latency_note' $(LATENCY_WORK)/latency_note.log; \
	test $$result -eq 0 && grep -q '^latency_note: PASS' $(LATENCY_WORK)/latency_note.log

# Layout pictures of the placed and the routed partition
image:
	scripts/layout_image.sh $(CORE_RESULTS)/$(STAGE).odb runs/kx_core_place.png

route-image:
	scripts/layout_image.sh $(CORE_RESULTS)/6_final.odb runs/kx_core_route.png --layers Metal2,Metal3,Metal4,Metal5

# Sign-off constraint and tap checks before routing: the partition as placed (CI gives
# STAGE=3_3_place_gp), the top as synthesized
early: early-core early-chip

early-core:
	signoff run signoff/kx_core.toml --early build/flow/results/ihp-sg13g2/kx_core/base/$(STAGE).odb

early-chip: chip-synth
	signoff run signoff/kx_chip.toml --early build/flow/results/ihp-sg13g2/kx_chip/base/1_2_yosys.v

# Cell counts for each number of path-test units
cell-counts:
	for units in 1 2 3; do \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/kx_core/config.mk FLOW_VARIANT=units$$units \
	    VERILOG_TOP_PARAMS="PATH_UNITS $$units" synth || exit 1; \
	done
	scripts/cell_counts.sh $(BUILD)/reports/ihp-sg13g2/kx_core

# Own checks: scan shift on the routed partition, four-state reset of the chip's RTL
.PHONY: scan-sim reset-sim
SCAN_NETLIST ?= $(CORE_RESULTS)/6_final.v
scan-sim:
	python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --work build/own_checks/scan --jobs 2

reset-sim:
	scripts/reset_sim.sh build/own_checks/reset $(RESET_SWAP)

# Own checks: DC current density of the supply grids from the sign-off current files, DC current of the
# I/O supply pads and ring from the chip's pad ring, and the outline that the starting utilization gives
# from the synthesized area
.PHONY: em-check outline-goal flat-timing
EM_RUNS ?= build/signoff/kx_core build/signoff/kx_chip
EM_CHIP_RUN ?= build/signoff/kx_chip
em-check:
	status=0; \
	for run in $(EM_RUNS); do python3 scripts/em_check.py $$run || status=1; done; \
	python3 scripts/io_supply.py $(EM_CHIP_RUN) || status=1; \
	exit $$status

# Flat timing of the chip over the partition, every mode at every corner, from both levels' sign-off runs
flat-timing:
	scripts/flat_timing.sh build/flat_timing build/signoff/kx_chip build/signoff/kx_core

outline-goal:
	python3 scripts/outline_goal.py --stat $(CORE_REPORTS)/synth_stat.txt

# Planes that the route search picks over every reachable state of one slot (about 5 minutes, one thread)
.PHONY: plane-search
plane-search:
	mkdir -p build/plane_search
	g++ -O2 -std=c++17 -Wall -Wextra -o build/plane_search/plane_search scripts/plane_search.cpp
	build/plane_search/plane_search

# Hand-off: pad list, board timing sheet and views of both levels
.PHONY: pad-list board-timing chip-views views
PAD_TABLE ?= flow/pads.tsv
PAD_DEF ?= $(CHIP_RESULTS)/6_final.def
pad-list:
	python3 scripts/pad_list.py --pads $(PAD_TABLE) --def $(PAD_DEF) \
	  --bond-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --out doc/pad_list.rst

# Netlist, SPEF for each corner and die abstract of the routed chip
CHIP_VIEWS_DIR = $(CHIP_RESULTS)/views
chip-views:
	test -s $(CHIP_RESULTS)/6_final.odb
	mkdir -p $(CHIP_VIEWS_DIR)
	KX_ODB=$(CHIP_RESULTS)/6_final.odb KX_VIEWS=$(CHIP_VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash \
	  -threads 2 -log $(CHIP_LOGS)/views.log scripts/chip_views.tcl > /dev/null; result=$$?; \
	grep '^chip_views' $(CHIP_LOGS)/views.log; exit $$result

# Board timing at the package pins, flat over both levels' routed views. KX_RUN names the run that the
# figures come from, for example make board-timing KX_RUN=chip-2.
board-timing: chip-views
	scripts/board_timing.sh build/board_timing "$(KX_RUN)" $(CHIP_VIEWS_DIR) $(CORE_VIEWS) doc/board_timing.rst

# Hand-off views in one folder. The partition's views come from make core-views and both GDS from the
# flow, copied as they are. Each mode's constraints are written out as plain SDC.
VIEWS = build/views
VIEW_MODES = func shift
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORE_SDC_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CHIP_SDC_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CORE_VIEWS)/kx_core_slow_1p08V_125C.lib
CORE_VIEW_FILES = kx_core.lef kx_core.v $(foreach corner,$(VIEW_CORNERS),kx_core_$(corner).lib kx_core_$(corner).spef)
CHIP_VIEW_FILES = kx_chip.lef kx_chip.v $(foreach corner,$(VIEW_CORNERS),kx_chip_$(corner).spef)
views: chip-views
	for file in $(addprefix $(CORE_VIEWS)/,$(CORE_VIEW_FILES)) $(CORE_RESULTS)/6_final.gds $(CHIP_RESULTS)/kx_chip.gds; do \
	  test -s $$file || { echo "views: missing $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(CORE_RESULTS)/6_final.gds $(VIEWS)/kx_core.gds
	cp $(addprefix $(CORE_VIEWS)/,$(CORE_VIEW_FILES)) $(VIEWS)
	cp $(CHIP_RESULTS)/kx_chip.gds $(addprefix $(CHIP_VIEWS_DIR)/,$(CHIP_VIEW_FILES)) $(VIEWS)
	for mode in $(VIEW_MODES); do \
	  KX_LIBS="$(CORE_SDC_LIBS)" KX_ODB=$(CORE_RESULTS)/6_final.odb KX_SPEF=$(CORE_VIEWS)/kx_core_slow_1p08V_125C.spef \
	    KX_SDC=constraints/kx_core_$$mode.sdc KX_OUT=$(VIEWS)/kx_core_$$mode.sdc openroad -exit -no_splash -threads 2 \
	    -log $(CORE_LOGS)/views_sdc_$$mode.log scripts/views_sdc.tcl > /dev/null || exit 1; \
	  grep '^views_sdc' $(CORE_LOGS)/views_sdc_$$mode.log; \
	  KX_LIBS="$(CHIP_SDC_LIBS)" KX_ODB=$(CHIP_RESULTS)/6_final.odb KX_SPEF= \
	    KX_SDC=constraints/kx_chip_$$mode.sdc KX_OUT=$(VIEWS)/kx_chip_$$mode.sdc openroad -exit -no_splash -threads 2 \
	    -log $(CHIP_LOGS)/views_sdc_$$mode.log scripts/views_sdc.tcl > /dev/null || exit 1; \
	  grep '^views_sdc' $(CHIP_LOGS)/views_sdc_$$mode.log; \
	done
	ls -l $(VIEWS)

# Functional ECO on the routed partition, as the flow variant fix: ECO_EDITS names a Tcl file of edits,
# which the stage makes before it repairs hold, routes the changed nets and fills again
FIX_NAME = fix
FIX_RESULTS = $(BUILD)/results/ihp-sg13g2/kx_core/$(FIX_NAME)
FIX_HOLD_MARGIN ?= 0.07
.PHONY: functional-eco
functional-eco:
	test -s $(CORE_RESULTS)/6_final.odb
	test -n "$(ECO_EDITS)" && test -f $(ECO_EDITS)
	rm -rf $(FIX_RESULTS)
	mkdir -p $(FIX_RESULTS)
	cp $(CORE_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	cp $(CORE_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_final.sdc
	KX_ECO_ODB=$(CORE_RESULTS)/6_final.odb KX_ECO_STEP=extract $(CORE) FLOW_VARIANT=$(FIX_NAME) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kx_core/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	KX_ECO_ODB=$(CORE_RESULTS)/6_final.odb KX_ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  KX_ECO_HOLD_MARGIN=$(FIX_HOLD_MARGIN) $(CORE) FLOW_VARIANT=$(FIX_NAME) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kx_core/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(FIX_RESULTS)/6_1_fill.odb
	$(CORE) FLOW_VARIANT=$(FIX_NAME) do-6_report do-gds
	$(MAKE) core-views CORE_VARIANT=$(FIX_NAME)

# The top of a functional ECO keeps its netlist, placement and routing, read again from its DEF with the
# ECO partition's abstract. Its GDS is merged again with the ECO's partition, and filled.
FIX_CHIP_RESULTS = $(BUILD)/results/ihp-sg13g2/kx_chip/$(FIX_NAME)
.PHONY: functional-eco-chip
functional-eco-chip:
	test -s $(CHIP_RESULTS)/6_final.odb && test -s $(CHIP_RESULTS)/sealring.gds
	test -s $(FIX_RESULTS)/views/kx_core.lef && test -s $(FIX_RESULTS)/6_final.gds
	rm -rf $(FIX_CHIP_RESULTS) $(BUILD)/logs/ihp-sg13g2/kx_chip/$(FIX_NAME) $(BUILD)/reports/ihp-sg13g2/kx_chip/$(FIX_NAME)
	mkdir -p $(FIX_CHIP_RESULTS) $(BUILD)/logs/ihp-sg13g2/kx_chip/$(FIX_NAME) $(BUILD)/reports/ihp-sg13g2/kx_chip/$(FIX_NAME)
	for file in 6_final.sdc 6_final.def 6_final.v sealring.gds; do \
	  cp $(CHIP_RESULTS)/$$file $(FIX_CHIP_RESULTS)/$$file || exit 1; \
	done
	KX_TOP_DEF=$(CHIP_RESULTS)/6_final.def $(CHIP) FLOW_VARIANT=$(FIX_NAME) KX_CORE_VIEWS=$(FIX_RESULTS)/views \
	  KX_CORE_GDS=$(FIX_RESULTS)/6_final.gds run RUN_SCRIPT=$(CURDIR)/flow/kx_chip/eco_top.tcl RUN_LOG_NAME_STEM=6_0_eco_top
	test -s $(FIX_CHIP_RESULTS)/6_final.odb
	$(CHIP) FLOW_VARIANT=$(FIX_NAME) KX_CORE_VIEWS=$(FIX_RESULTS)/views KX_CORE_GDS=$(FIX_RESULTS)/6_final.gds \
	  SEAL_GDS=$(FIX_CHIP_RESULTS)/sealring.gds do-gds
	scripts/chip_fill.sh $(FIX_CHIP_RESULTS)/6_final.gds $(FIX_CHIP_RESULTS)/kx_chip.gds

# Every stage's database of the partition and the top in this build against those of another build folder
# (OTHER, the folder that holds results/ and reports/), with the timing of each final report
OTHER ?=
.PHONY: compare-builds
compare-builds:
	test -n "$(OTHER)"
	status=0; \
	python3 scripts/compare_builds.py $(CORE_RESULTS) $(OTHER)/results/ihp-sg13g2/kx_core/base \
	  --reports $(CORE_REPORTS) $(OTHER)/reports/ihp-sg13g2/kx_core/base || status=1; \
	python3 scripts/compare_builds.py $(CHIP_RESULTS) $(OTHER)/results/ihp-sg13g2/kx_chip/base || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
