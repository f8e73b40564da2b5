SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
NUM_CORES := 8

.PHONY: all
all: place-filter_part check-floorplan-filter_part abstract-filter_part check-withdrawn

# CONTENT STAMPS
# build/hash/PATH.md5 is rewritten only when the content of PATH changes, and
# every stage depends on these stamps, so a new date alone redoes nothing.
HASH_DIR := build/hash
content = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

$(HASH_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include flow/platform.mk

# ORFS
# The platform sets DONT_USE_CELLS after the design's config.mk, so the list
# goes on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(PLATFORM_COPY) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# MACRO POWER VIEWS
# Sign-off counts each macro at its stated power, so its Liberty for the
# power and drop runs carries none of its own.
POWER_VIEWS := build/power_views
MACRO_POWER_VIEWS := $(POWER_VIEWS)/fakeram7_128x64.lib $(POWER_VIEWS)/fakeram_256x64.lib

.PHONY: macro-power-views
macro-power-views: $(MACRO_POWER_VIEWS)

$(POWER_VIEWS)/%.lib: $(PLATFORM_DONE) scripts/macro_power_views.py
	@mkdir -p $(@D)
	scripts/macro_power_views.py $(PLATFORM_COPY)/lib/NLDM/$*.lib $@

# FILTER_PART
FILTER_PART_WORK := build/filter_part
FILTER_PART_RESULTS := $(FILTER_PART_WORK)/results/asap7/filter_part/base
FILTER_PART_STAGES := $(FILTER_PART_WORK)/stages
FILTER_PART_RTL := $(shell scripts/design_files.py designs/filter_part.json files)
FILTER_PART_COMMON := designs/filter_part.json flow/filter_part/config.mk
ORFS_FILTER_PART = $(ORFS) DESIGN_CONFIG=flow/filter_part/config.mk WORK_HOME=$(FILTER_PART_WORK)

.PHONY: synth-filter_part floorplan-filter_part gp-filter_part place-filter_part
synth-filter_part: $(FILTER_PART_STAGES)/synth.done
floorplan-filter_part: $(FILTER_PART_STAGES)/floorplan.done
gp-filter_part: $(FILTER_PART_STAGES)/gp.done
place-filter_part: $(FILTER_PART_STAGES)/place.done $(FILTER_PART_WORK)/place_timing.rpt \
  $(FILTER_PART_WORK)/filter_part_placed.png

# Synthesis
$(FILTER_PART_STAGES)/synth.done: $(PLATFORM_DONE) $(call content,$(FILTER_PART_RTL) \
    $(FILTER_PART_COMMON) flow/filter_part/synth.mk flow/filter_part/func.sdc)
	rm -f $(FILTER_PART_RESULTS)/clock_period.txt
	$(ORFS_FILTER_PART) do-yosys-canonicalize do-yosys do-1_synth
	$(OPENROAD) -python -exit scripts/cell_mix.py --db $(FILTER_PART_RESULTS)/1_synth.odb \
	  --json $(FILTER_PART_WORK)/synth_cells.json | tee $(FILTER_PART_WORK)/synth_cells.txt
	@mkdir -p $(@D) && touch $@

$(call content,$(FILTER_PART_RESULTS)/1_2_yosys.v $(FILTER_PART_RESULTS)/1_synth.sdc): \
  $(FILTER_PART_STAGES)/synth.done

# Floorplan, scan flops, macros, power grid and pins
$(FILTER_PART_STAGES)/floorplan.done: $(call content,$(FILTER_PART_RESULTS)/1_2_yosys.v \
    $(FILTER_PART_RESULTS)/1_synth.sdc $(FILTER_PART_COMMON) flow/filter_part/floorplan.mk \
    flow/filter_part/floorplan_targets.json flow/floorplan/outline.py \
    flow/floorplan/post_floorplan.tcl flow/scan/scan_replace.tcl flow/scan/scan_clock.tcl \
    flow/filter_part/macro_place.tcl \
    flow/filter_part/macro_halo.tcl flow/filter_part/pdn.tcl flow/filter_part/pins.tcl)
	$(OPENROAD) -python -exit flow/floorplan/outline.py --db $(FILTER_PART_RESULTS)/1_synth.odb \
	  --targets flow/filter_part/floorplan_targets.json --site asap7sc7p5t --margin 1.08 \
	  --mk $(FILTER_PART_WORK)/outline.mk --record $(FILTER_PART_WORK)/outline.json
	$(ORFS_FILTER_PART) do-floorplan
	@mkdir -p $(@D) && touch $@

$(call content,$(FILTER_PART_RESULTS)/2_floorplan.odb $(FILTER_PART_RESULTS)/2_floorplan.sdc): \
  $(FILTER_PART_STAGES)/floorplan.done

# Global placement and scan stitching
$(FILTER_PART_STAGES)/gp.done: $(call content,$(FILTER_PART_RESULTS)/2_floorplan.odb \
    $(FILTER_PART_RESULTS)/2_floorplan.sdc $(FILTER_PART_COMMON) flow/filter_part/place.mk \
    flow/place/post_global_place.tcl flow/scan/scan_stitch.tcl flow/scan/scan_clock.tcl)
	$(ORFS_FILTER_PART) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D) && touch $@

$(call content,$(FILTER_PART_RESULTS)/3_3_place_gp.odb): $(FILTER_PART_STAGES)/gp.done

# Repair and detailed placement
$(FILTER_PART_STAGES)/place.done: $(call content,$(FILTER_PART_RESULTS)/3_3_place_gp.odb \
    $(FILTER_PART_COMMON) flow/filter_part/place.mk flow/filter_part/repair_setup.tcl)
	$(ORFS_FILTER_PART) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(OPENROAD) -python -exit scripts/cell_mix.py --db $(FILTER_PART_RESULTS)/3_place.odb \
	  --json $(FILTER_PART_WORK)/place_cells.json | tee $(FILTER_PART_WORK)/place_cells.txt
	@mkdir -p $(@D) && touch $@

$(call content,$(FILTER_PART_RESULTS)/3_place.odb $(FILTER_PART_RESULTS)/3_place.sdc): \
  $(FILTER_PART_STAGES)/place.done

# Placed timing at SS, with the committed SDC read again
$(FILTER_PART_WORK)/place_timing.rpt: $(call content,$(FILTER_PART_RESULTS)/3_place.odb \
    flow/filter_part/func.sdc flow/filter_part/report_timing.tcl)
	$(ORFS_FILTER_PART) run RUN_SCRIPT=flow/filter_part/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing REPORT_DB=3_place REPORT_FILE=$@

$(FILTER_PART_WORK)/filter_part_placed.png: $(call content,$(FILTER_PART_RESULTS)/3_place.odb \
    scripts/layout_image.tcl)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FILTER_PART_RESULTS)/3_place.odb IMAGE_FILE=$@ \
	  $(OPENROAD) -exit scripts/layout_image.tcl

# Later stages
.PHONY: cts-filter_part route-filter_part final-filter_part
cts-filter_part: $(FILTER_PART_STAGES)/cts.done
route-filter_part: $(FILTER_PART_STAGES)/route.done
final-filter_part: $(FILTER_PART_STAGES)/final.done $(FILTER_PART_WORK)/filter_part_final.png

$(FILTER_PART_STAGES)/cts.done: $(call content,$(FILTER_PART_RESULTS)/3_place.odb flow/filter_part/cts.mk \
    flow/clock/cts_prepare.tcl flow/clock/cts_finish.tcl \
    $(FILTER_PART_RESULTS)/3_place.sdc $(FILTER_PART_COMMON))
	$(ORFS_FILTER_PART) do-cts
	@mkdir -p $(@D) && touch $@

$(call content,$(FILTER_PART_RESULTS)/4_cts.odb): $(FILTER_PART_STAGES)/cts.done

$(FILTER_PART_STAGES)/route.done: $(call content,$(FILTER_PART_RESULTS)/4_cts.odb flow/filter_part/route.mk \
    flow/route/pre_global_route.tcl $(FILTER_PART_COMMON))
	$(ORFS_FILTER_PART) do-route
	@mkdir -p $(@D) && touch $@

$(call content,$(FILTER_PART_RESULTS)/5_route.odb): $(FILTER_PART_STAGES)/route.done

# The timing ECO on the routed database takes the place of the stock fill
# step, whose output the final report reads.
ECO_ARGS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_HOLD_SETUP_GUARD=60 ECO_SLEW_LIMIT=210 \
  ECO_CLOCK_SLEW_SLOW=68

$(FILTER_PART_STAGES)/final.done: $(call content,$(FILTER_PART_RESULTS)/5_route.odb $(FILTER_PART_COMMON) \
    flow/eco/timing_eco.tcl flow/eco/apply_swaps.tcl)
	$(ORFS_FILTER_PART) run RUN_SCRIPT=flow/eco/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(ECO_ARGS)
	$(ORFS_FILTER_PART) run RUN_SCRIPT=flow/eco/apply_swaps.tcl RUN_LOG_NAME_STEM=6_0_swaps
	$(ORFS_FILTER_PART) do-6_final.sdc do-6_report do-gds
	@mkdir -p $(@D) && touch $@

$(FILTER_PART_WORK)/filter_part_final.png: $(call content,$(FILTER_PART_RESULTS)/6_final.odb \
    scripts/layout_image.tcl)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FILTER_PART_RESULTS)/6_final.odb IMAGE_FILE=$@ \
	  $(OPENROAD) -exit scripts/layout_image.tcl

$(FILTER_PART_RESULTS)/6_final.odb: $(FILTER_PART_STAGES)/final.done

# Abstract for the top: one session a corner
FILTER_PART_ABSTRACT_SOURCE ?= 6_final
FILTER_PART_VIEWS := $(foreach corner,slow typical fast,$(FILTER_PART_WORK)/filter_part_$(corner).lib) \
  $(FILTER_PART_WORK)/filter_part.lef

.PHONY: abstract-filter_part
abstract-filter_part: $(FILTER_PART_VIEWS)

$(FILTER_PART_VIEWS) &: $(call content,$(FILTER_PART_RESULTS)/$(FILTER_PART_ABSTRACT_SOURCE).odb \
    flow/filter_part/func.sdc flow/filter_part/abstract.tcl)
	for corner in slow typical fast; do \
	  $(ORFS_FILTER_PART) run RUN_SCRIPT=flow/filter_part/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_DB=$(FILTER_PART_ABSTRACT_SOURCE) \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(FILTER_PART_WORK); \
	done

# Checks
FILTER_PART_CHECK_DB ?= $(FILTER_PART_RESULTS)/3_place.odb
FILTER_PART_EARLY_DB ?= $(FILTER_PART_RESULTS)/3_place.odb

.PHONY: check-floorplan-filter_part early-filter_part ci-filter_part
check-floorplan-filter_part: $(FILTER_PART_CHECK_DB)
	$(ORFS_FILTER_PART) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(FILTER_PART_CHECK_DB) CHECK_TARGETS=flow/filter_part/floorplan_targets.json \
	  CHECK_OUTLINE=$(FILTER_PART_WORK)/outline.json

early-filter_part: $(FILTER_PART_EARLY_DB)
	signoff run signoff/filter_part.toml --early $< --out build/signoff_early/filter_part

# CI stops at global placement, where the chains are already stitched.
ci-filter_part:
	$(MAKE) gp-filter_part
	$(MAKE) check-floorplan-filter_part early-filter_part \
	  FILTER_PART_CHECK_DB=$(FILTER_PART_RESULTS)/3_3_place_gp.odb \
	  FILTER_PART_EARLY_DB=$(FILTER_PART_RESULTS)/3_3_place_gp.odb

$(FILTER_PART_RESULTS)/3_place.odb: $(FILTER_PART_STAGES)/place.done
$(FILTER_PART_RESULTS)/3_3_place_gp.odb: $(FILTER_PART_STAGES)/gp.done

.PHONY: check-withdrawn
check-withdrawn:
	scripts/check_withdrawn.py build

# Scan shift simulation
# The databases are not prerequisites, so these checks never start a flow
# stage. A database that is missing fails the check.
SCAN_SIM_WORK ?= build/scan_sim
SCAN_SIM_MODELS := --models $(PLATFORM_COPY)/verilog/stdcell \
  --macros tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv
FILTER_PART_SCAN_DB ?= $(FILTER_PART_RESULTS)/3_place.odb
SAMPLER_SCAN_DB ?= $(SAMPLER_RESULTS)/3_place.odb
SAMPLER_SCAN_PART_DB ?= $(FILTER_PART_RESULTS)/$(FILTER_PART_ABSTRACT_SOURCE).odb

.PHONY: scan-sim-filter_part scan-sim-sampler
scan-sim-filter_part:
	OPENROAD=$(OPENROAD) scripts/scan_shift_sim.py --db $(FILTER_PART_SCAN_DB) \
	  --report $(FILTER_PART_WORK)/reports/asap7/filter_part/base/scan_chains.txt \
	  $(SCAN_SIM_MODELS) --work $(SCAN_SIM_WORK)/filter_part

scan-sim-sampler:
	OPENROAD=$(OPENROAD) scripts/scan_shift_sim.py --db $(SAMPLER_SCAN_DB) \
	  --block-db $(SAMPLER_SCAN_PART_DB) \
	  --report $(SAMPLER_WORK)/reports/asap7/sampler/base/scan_chains.txt \
	  $(SCAN_SIM_MODELS) --work $(SCAN_SIM_WORK)/sampler

# Scan wiring of a level's routed database: a report of each chain's hops
# and the routed length of its scan-only nets (scripts/scan_wire.py). It
# fails only when a chain cannot be walked.
.PHONY: scan-wire-sampler
scan-wire-sampler:
	mkdir -p $(SCAN_SIM_WORK)
	$(OPENROAD) -python -exit -no_splash scripts/scan_wire.py $(SAMPLER_SCAN_DB) \
	  --csv $(SCAN_SIM_WORK)/sampler_scan_wire.csv > $(SCAN_SIM_WORK)/sampler_scan_wire.txt; \
	  status=$$?; cat $(SCAN_SIM_WORK)/sampler_scan_wire.txt; exit $$status

# Round trip of the fill FIFO, measured on fill_fifo alone in Verilator over
# a sweep of clock phases and head holds (tb/README.rst, Fill FIFO round trip).
# FIFO_ROUND_TRIP_ARGS passes options to the runner, e.g. --plusargs +usable=7.
FIFO_ROUND_TRIP_WORK ?= build/fifo_round_trip
FIFO_ROUND_TRIP_ARGS ?=

.PHONY: fifo-round-trip
fifo-round-trip:
	scripts/fifo_round_trip.py --work $(FIFO_ROUND_TRIP_WORK) $(FIFO_ROUND_TRIP_ARGS)

# Four-state simulation of the RTL through reset
XSIM_WORK ?= build/xsim

.PHONY: xsim
xsim:
	scripts/reset_x_sim.py --cells $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --work $(XSIM_WORK)

.PHONY: clean-filter_part
clean-filter_part:
	rm -rf $(FILTER_PART_WORK) $(HASH_DIR)/$(FILTER_PART_WORK)

-include flow/sampler.mk

# FLAT TIMING AND DESIGN TARGETS
# Both read the final databases of both levels and build nothing, so a
# missing view fails the check. The Liberty lists and the floorplan settings
# come from the flow's own variables. FLAT_MODE and FLAT_CORNER time a single
# session, and the FLAT_* paths in scripts/flat_timing.tcl select other views.
STA ?= sta
FLAT_TIMING_DIR ?= build/flat_timing
TARGET_SETTINGS := print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y
CHECK_TARGETS_ARGS ?=

.PHONY: flat-timing check-targets
flat-timing:
	FLAT_DIR=$(FLAT_TIMING_DIR) \
	  FLAT_LIBS_SLOW="$$($(ORFS_FILTER_PART) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')" \
	  FLAT_LIBS_FAST="$$($(ORFS_FILTER_PART) print-BC_NLDM_LIB_FILES | sed -n 's/^BC_NLDM_LIB_FILES: //p')" \
	  $(STA) -no_init -exit scripts/flat_timing.tcl

check-targets:
	$(OPENROAD) -python -exit scripts/check_targets.py \
	  --part-settings "$$($(ORFS_FILTER_PART) $(TARGET_SETTINGS))" \
	  --top-settings "$$($(ORFS_SAMPLER) $(TARGET_SETTINGS))" $(CHECK_TARGETS_ARGS)

# HAND-OFF
# Each level's GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of
# each mode, with the top's pin order, in one folder a level.
HANDOFF_DIR := build/handoff

.PHONY: handoff
handoff: final-filter_part abstract-filter_part final-sampler abstract-sampler
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/filter_part $(HANDOFF_DIR)/sampler
	cp $(FILTER_PART_RESULTS)/6_final.gds $(FILTER_PART_RESULTS)/6_final.v \
	  $(FILTER_PART_RESULTS)/6_final.spef $(FILTER_PART_VIEWS) \
	  flow/filter_part/func.sdc flow/filter_part/shift.sdc $(HANDOFF_DIR)/filter_part
	cp $(SAMPLER_RESULTS)/6_final.gds $(SAMPLER_RESULTS)/6_final.v $(SAMPLER_RESULTS)/6_final.spef \
	  $(SAMPLER_VIEWS) flow/sampler/func.sdc flow/sampler/shift.sdc flow/sampler/pin_order.txt \
	  $(HANDOFF_DIR)/sampler
	cd $(HANDOFF_DIR) && for level in filter_part sampler; do \
	  for file in $$level/6_final.*; do mv $$file $$level/$$level.$${file##*.}; done; done

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. The partition is signed off first, since the top
# counts it with its own run.
# The run applies the release bars, under which nothing may stand open and
# the faults that need the routed databases are planted too. RELEASE=0
# gives a working run.
RELEASE ?= 1

.PHONY: signoff
# The bump file follows the top's floorplan: a new outline moves the straps.
signoff: handoff macro-power-views signoff/sampler_bumps.toml
	SIGNOFF_JOBS=$(NUM_CORES) SIGNOFF_RELEASE=$(RELEASE) scripts/signoff.sh

# CI
.PHONY: ci
ci:
	scripts/ci.sh
