# Sign-off of every level, then the project's own checks, from a clean checkout

LAYOUT_STAGE ?= final
POSTCHECK_ENV = LAYOUT_STAGE=$(LAYOUT_STAGE) THREADS=4
# The layout tool's estimated parasitics name wrong scan pins, so OpenROAD writes
# the placed stage's (tools/README.rst).
SPEF_TOOL = $(if $(filter place,$(LAYOUT_STAGE)),$(OPENROAD),$(PNR))

.PHONY: signoff signoff-lane signoff-top signoff-lane-fastgrade signoff-top-fastgrade postcheck spef flat-timing clock-tree gray-bus slvt-share scan-shift \
	shift-false-paths gds-boundary spare-cells pins hold-correlation

# A release of metal changes sets its own steps (eco.mk).
RELEASE_SIGNOFF ?= signoff-lane signoff-top signoff-lane-fastgrade signoff-top-fastgrade \
	postcheck gatesim-sdf ci-own pins
signoff: $(RELEASE_SIGNOFF)
	@echo "signoff: every level and check ran; see build/signoff and the lines above"

# SIGNOFF_ARGS adds options such as --release or --record to every run.
SIGNOFF_ARGS ?=

signoff-lane: gds
	$(SIGNOFF) run signoff/$(LANE).toml -j 8 $(SIGNOFF_ARGS)

signoff-top: gds signoff-lane
	$(SIGNOFF) run signoff/$(TOP).toml -j 8 $(SIGNOFF_ARGS)

# The fast grade judges the same layouts at 907 ps, one whole run at a time.
signoff-lane-fastgrade: gds signoff-top
	$(SIGNOFF) run signoff/$(LANE)_fastgrade.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-fastgrade: gds signoff-lane-fastgrade
	$(SIGNOFF) run signoff/$(TOP)_fastgrade.toml -j 8 $(SIGNOFF_ARGS)

# own post-layout checks
spef: gds
	$(POSTCHECK_ENV) PNR=$(SPEF_TOOL) scripts/extract_parasitics
flat-timing: spef
	$(POSTCHECK_ENV) PNR=$(PNR) scripts/flat_timing
# hold of each level alone against the flat design, by path class
hold-correlation: spef
	$(POSTCHECK_ENV) PNR=$(PNR) scripts/hold_correlation
clock-tree: spef
	$(POSTCHECK_ENV) PNR=$(PNR) scripts/clock_tree_report
gray-bus: spef
	$(POSTCHECK_ENV) PNR=$(PNR) scripts/gray_bus_report
slvt-share: gds
	scripts/slvt_share --stage $(LAYOUT_STAGE)
scan-shift: gds
	$(POSTCHECK_ENV) scripts/scan_shift
shift-false-paths: gds
	$(POSTCHECK_ENV) PNR=$(PNR) scripts/shift_false_paths
gds-boundary: gds
	$(foreach block,$(BLOCKS),scripts/gds_boundary build/$(block)/final/$(block).gds build/$(block)/final/$(block).def &&) true
# spare groups: mix, ties, one row each and every logic cell within 15 um;
# the top's revision tie pairs
spare-cells: gds
	scripts/spare_cells build/$(LANE)/final/$(LANE).def
	scripts/spare_cells build/$(TOP)/final/$(TOP).def --pairs \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(TOP)),--lef $(lef))
postcheck: flat-timing hold-correlation clock-tree gray-bus slvt-share scan-shift shift-false-paths gds-boundary spare-cells

# pin order for integration, from the final top
pins: gds
	$(PYTHON) scripts/pin_order.py build/$(TOP)/final/$(TOP).def > views/$(TOP)_pins.csv
