# Coupar-TPG build. Tool commands and the synthesis rules are in tools/.

# Synthesis and layout close the core clock at the fast grade's period (ps).
# Sign-off judges the one layout at the functional 998 ps and at this period
# (signoff/*_fastgrade.toml).
FASTGRADE_CORE_PERIOD := 907
FASTGRADE_LINK_PERIOD := 2834
BUILD_CORE_PERIOD ?= $(FASTGRADE_CORE_PERIOD)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
CPUS ?= 0-7
OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LANE := tpg_lane
TOP := coupar_tpg
BLOCKS := $(LANE) $(TOP)

# Inputs of each block; NETLIST_<block> and SDC_<block> may be overridden
NETLIST_$(LANE) ?= build/$(LANE)/synth/$(LANE).v
NETLIST_$(TOP) ?= build/$(TOP)/synth/$(TOP).v
SDC_$(LANE) ?= constraints/$(LANE).func.sdc
SDC_$(TOP) ?= constraints/$(TOP).func.sdc
SHIFT_SDC_$(LANE) ?= constraints/$(LANE).shift.sdc
SHIFT_SDC_$(TOP) ?= constraints/$(TOP).shift.sdc

FLOW_COMMON := flow/lib/setup.tcl flow/lib/procs.tcl flow/lib/checks.tcl flow/lib/spares.tcl $(PNR_HOOKS)
FLOW_BLOCK = flow/$(1)/setup.tcl

# The top reads the final lane's abstract and timing views.
LANE_FINAL := build/$(LANE)/final
LANE_VIEWS := $(LANE_FINAL)/$(LANE).lef $(LANE_FINAL)/$(LANE)_slow.lib \
	$(LANE_FINAL)/$(LANE)_fast.lib $(LANE_FINAL)/$(LANE)_typical.lib
BLOCK_VIEWS_$(LANE) :=
BLOCK_VIEWS_$(TOP) := $(LANE_VIEWS)
MACRO_LEFS_$(LANE) :=
MACRO_LEFS_$(TOP) := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_FINAL)/$(LANE).lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS_$(LANE) :=
MACRO_GDS_$(TOP) := $(LANE_FINAL)/$(LANE).gds
IMAGE_GROUPS_$(LANE) := u_align* u_buffer* u_reader* u_slots* u_calib* u_linear* u_timing* \
	u_state* u_config*
IMAGE_GROUPS_$(TOP) := u_lane* u_template* u_apb_regs* u_bx_align* u_tower* \
	u_*clock_mux* u_*reset_sync*

# Stage keys
# A key holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so a stage is redone when the content of an input
# changes and not when only its date does.
write_key = mkdir -p $(dir $(1)) && \
	{ sha256sum $(2); echo "$(3)"; } > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# One run of the layout tool on a stage script: block, script, log name
# (the script's by default) and settings for the script
run_stage = mkdir -p build/$(1)/logs && \
	$(4) CORE_PERIOD=$(BUILD_CORE_PERIOD) BLOCK=$(1) OUT_DIR=build/$(1) THREADS=$(THREADS) \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	taskset -c $(CPUS) $(PNR) -no_splash -threads $(THREADS) -exit flow/lib/$(2).tcl \
	2>&1 | tee build/$(1)/logs/$(or $(3),$(2)).log > /dev/null || \
	{ grep -E '^(Error|\[ERROR)' build/$(1)/logs/$(or $(3),$(2)).log; exit 1; }

# Stream a DEF to GDS: block, DEF, GDS, log
stream_gds = klayout -zz -rd design=$(1) -rd def_file=$(2) -rd out_file=$(3) \
	-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lef_files="$(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	-rd gds_files="$(CELL_GDS) $(MACRO_GDS_$(1))" \
	-r flow/lib/gds.py > $(4) 2>&1 || { cat $(4); exit 1; }; grep '^gds:' $(4) | cut -c1-80

.PHONY: FORCE all floorplan place cts route final gds views images check \
	$(foreach stage,floorplan place cts route eco final gds image check,$(addprefix $(stage)-,$(BLOCKS)))
FORCE:

all: place images check

define block_rules
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/5_eco.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/final/$(1).gds build/$(1)/final/$(1).png
image-$(1): build/$(1)/3_place.png
check-$(1): build/$(1)/3_place.check

# stage 2: floorplan, grid, pins, macros, scan flops
build/$(1)/2_floorplan.key: FORCE $(NETLIST_$(1)) $(SDC_$(1)) $(FLOW_COMMON) \
		flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/geometry.tcl \
		$(call FLOW_BLOCK,$(1)) flow/$(1)/floorplan.tcl $(BLOCK_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS) period=$(BUILD_CORE_PERIOD) platform=$(PLATFORM_DIR))

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.key
	$$(call run_stage,$(1),floorplan)
	@grep -E '^(floorplan|scan):|Design area' build/$(1)/logs/floorplan.log

# stage 3: global placement, scan chains, legal sites
# Files that a stage writes beside its database get an empty recipe, so that
# make looks at them again once the stage has run and redoes what reads them.
build/$(1)/3_place.key: FORCE build/$(1)/2_floorplan.odb $(SDC_$(1)) $(FLOW_COMMON) \
		flow/lib/place.tcl flow/lib/scan.tcl $(call FLOW_BLOCK,$(1)) $(BLOCK_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS) period=$(BUILD_CORE_PERIOD))

build/$(1)/3_place.odb: build/$(1)/3_place.key
	$$(call run_stage,$(1),place)
	@grep -E '^(scan|timing):|Design area' build/$(1)/logs/place.log

build/$(1)/3_place.def: build/$(1)/3_place.odb ;

# stage 4: clock trees, functional repair, shift hold repair, functional checks
# Each SDC is read in a session of its own.
build/$(1)/4_cts.key: FORCE build/$(1)/3_place.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) \
		flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/clock_sizing.tcl flow/lib/cts_timing.tcl flow/lib/cts_shift.tcl \
		flow/lib/cts_check.tcl \
		$(filter-out %/metal_eco.tcl,$(wildcard flow/$(1)/*.tcl)) $(BLOCK_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS) period=$(BUILD_CORE_PERIOD))

build/$(1)/4_cts.odb: build/$(1)/4_cts.key
	$$(call run_stage,$(1),cts)
	$$(call run_stage,$(1),cts_timing)
	@grep -E '^timing:|Design area' build/$(1)/logs/cts_timing.log
	$$(call run_stage,$(1),cts_shift)
	@grep -E '^(hold|shift):|Design area' build/$(1)/logs/cts_shift.log
	$$(call run_stage,$(1),cts_check)
	@grep -E '^timing:|Design area' build/$(1)/logs/cts_check.log
	@cat build/$(1)/reports/4_cts_clocks.rpt

# stage 5: global route, repair, detailed route
build/$(1)/5_route.key: FORCE build/$(1)/4_cts.odb $(SDC_$(1)) $(FLOW_COMMON) \
		flow/lib/route.tcl $(call FLOW_BLOCK,$(1)) $(BLOCK_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS) period=$(BUILD_CORE_PERIOD))

build/$(1)/5_route.odb: build/$(1)/5_route.key
	$$(call run_stage,$(1),route)
	@grep -E '^(timing|route):|Design area|GRT-0096|overflow' build/$(1)/logs/route.log

# stage 5, ECO: repair on extracted parasitics, shift hold first, then the
# functional session, which also mends setup on paths that the shift buffers
# lengthened
build/$(1)/5_eco.key: FORCE build/$(1)/5_route.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) \
		flow/lib/eco.tcl $(call FLOW_BLOCK,$(1)) $(wildcard flow/$(1)/eco.tcl) $(BLOCK_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS) period=$(BUILD_CORE_PERIOD))

build/$(1)/5_eco.odb: build/$(1)/5_eco.key
	$$(call run_stage,$(1),eco,eco_shift,ECO_MODE=shift ECO_INPUT=5_route ECO_OUTPUT=5_eco_shift)
	$$(call run_stage,$(1),eco,eco_func,ECO_MODE=func ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco)
	@grep -h '^eco:' build/$(1)/logs/eco_shift.log build/$(1)/logs/eco_func.log

# stage 6: fill, checks, database, DEF, netlist and parasitics
build/$(1)/6_final.key: FORCE build/$(1)/5_eco.odb $(SDC_$(1)) $(FLOW_COMMON) \
		flow/lib/final.tcl $(call FLOW_BLOCK,$(1)) $(BLOCK_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS) period=$(BUILD_CORE_PERIOD))

build/$(1)/6_final.odb: build/$(1)/6_final.key
	$$(call run_stage,$(1),final)
	@grep -E '^(timing|final):|Design area' build/$(1)/logs/final.log
	@cat build/$(1)/reports/6_final_clocks.rpt

build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/$(1)/final/$(1).spef: build/$(1)/6_final.odb ;

# GDS: the DEF merged with the cells' layouts
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def flow/lib/gds.py $(MACRO_GDS_$(1))
	$$(call stream_gds,$(1),$$<,$$@,build/$(1)/logs/gds.log)

# picture of the routed block
# It is kept small for the README: a coarse grid and the upper routing layers.
build/$(1)/final/$(1).png: build/$(1)/final/$(1).def flow/lib/image.tcl
	DEF=$$< IMAGE=$$@ IMAGE_RESOLUTION=$(if $(filter $(TOP),$(1)),0.5,0.25) \
	IMAGE_LAYERS="M4 M5 M6 M7" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" IMAGE_GROUPS="$(IMAGE_GROUPS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/image.tcl \
	> build/$(1)/logs/final_image.log 2>&1
	@test -s $$@

# picture of the placed block
build/$(1)/3_place.png: build/$(1)/3_place.def flow/lib/image.tcl
	DEF=$$< IMAGE=$$@ IMAGE_RESOLUTION=$(if $(filter $(TOP),$(1)),0.4,0.1) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" IMAGE_GROUPS="$(IMAGE_GROUPS_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/image.tcl \
	> build/$(1)/logs/image.log 2>&1
	@test -s $$@

# floorplan and scan targets against the placed design
build/$(1)/3_place.check: build/$(1)/3_place.def scripts/check_floorplan.py \
		$(call FLOW_BLOCK,$(1)) flow/lib/geometry.tcl
	$(PYTHON) scripts/check_floorplan.py $(1) build/$(1)/3_place.def > $$@.new
	@cat $$@.new
	@mv $$@.new $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

floorplan: $(addprefix floorplan-,$(BLOCKS))
place: $(addprefix place-,$(BLOCKS))
cts: $(addprefix cts-,$(BLOCKS))
images: $(addprefix image-,$(BLOCKS))
check: $(addprefix check-,$(BLOCKS))

route: $(addprefix route-,$(LANE) $(TOP))
final: $(addprefix final-,$(LANE) $(TOP))
gds: $(addprefix gds-,$(LANE) $(TOP)) views

# lane abstract and timing views, one session for each corner, from the final lane
views: $(LANE_VIEWS)

$(LANE_FINAL)/$(LANE)_%.lib: build/$(LANE)/6_final.odb $(SDC_$(LANE)) flow/lib/views.tcl $(FLOW_COMMON)
	mkdir -p build/$(LANE)/logs && env -u CORE_PERIOD VIEW=$* BLOCK=$(LANE) OUT_DIR=build/$(LANE) \
	THREADS=$(THREADS) SDC=$(SDC_$(LANE)) \
	taskset -c $(CPUS) $(PNR) -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	2>&1 | tee build/$(LANE)/logs/views_$*.log > /dev/null
	@test -s $@

# the abstract is written in the slow view's session
$(LANE_FINAL)/$(LANE).abstract.lef: $(LANE_FINAL)/$(LANE)_slow.lib ;

# The written abstract covers the pins with the block's own obstructions, so
# they are cut back around each pin and its way to the edge, and the result is
# checked before the top reads it. M6 stays closed over the pins: with it open
# the top's router dropped vias onto neighbouring pins inside the lane's edge
# and left end-of-line faults between their M6 stubs.
$(LANE_FINAL)/$(LANE).lef: $(LANE_FINAL)/$(LANE).abstract.lef flow/lib/open_pins.py scripts/lef_pin_access
	$(PYTHON) flow/lib/open_pins.py --cover M6 $< $@.new
	scripts/lef_pin_access $@.new
	mv $@.new $@

# Continuous integration: the lane through global placement, with its checks
.PHONY: ci-layout
ci-layout: place-$(LANE) check-$(LANE)

include ci.mk
include eco.mk
include signoff.mk
include handoff.mk
include gatesim.mk
include paths.mk
