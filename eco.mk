# A metal-only ECO on the current release's final layout
#
# make ECO_RELEASE=x.y.z runs it: eco/x.y.z holds rtl.patch, bench.patch and
# designs.patch, flow/<block>/metal_eco.tcl the edits of spare cells at each
# level, and signoff/<block>_eco.toml judge the result. The RTL, bench and model
# changes are applied to a copy in build/eco/src, which is synthesized for the
# equivalence check, and the ECO stage rewires spare cells in each level's final
# database. build/eco/view is the project as the patched release sees it: a copy
# of the checkout with the patched files in place, and build/eco as its build
# folder, so that the own checks run there as they are.
#
# Release 1.2.1 was made so on the 1.2 layout; its patches are folded into the
# mainline since release 1.3, and it is rebuilt from its own commit
# (doc/releases.rst). Without ECO_RELEASE this file adds no rule.

ECO_RELEASE ?=
ifneq ($(ECO_RELEASE),)

ECO := build/eco
ECO_PATCHES := eco/$(ECO_RELEASE)/rtl.patch eco/$(ECO_RELEASE)/bench.patch eco/$(ECO_RELEASE)/designs.patch
ECO_COPIED := rtl tb model tests designs design.json
ECO_LAYERS := M1,M2,M3,M4,V1,V2,V3

# The patched layout is the release: make signoff signs it off with the own
# checks in the patched view, and make handoff hands it off.
RELEASE_SIGNOFF := signoff-eco postcheck-eco gatesim-eco ci-own eco-checks pins-eco
HANDOFF_SOURCE := $(ECO)

.PHONY: eco eco-source eco-view signoff-eco postcheck-eco gatesim-eco pins-eco eco-checks \
	$(addprefix eco-,$(BLOCKS))

# patched copy of the sources
$(ECO)/src.key: FORCE $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' | sort)
	@$(call write_key,$@,$(filter-out FORCE,$^),release=$(ECO_RELEASE))

$(ECO)/src/.applied: $(ECO)/src.key
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(ECO_COPIED) $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO)/src < $$patch || exit 1; done
	touch $@

eco-source: $(ECO)/src/.applied $(ECO)/designs/$(LANE).json $(ECO)/designs/$(TOP).json

# design descriptions that name the patched files
$(ECO)/designs/$(LANE).json: $(ECO)/src/.applied flow/lib/eco_design.py
	$(PYTHON) flow/lib/eco_design.py $(ECO)/src $(ECO)/src/designs/$(LANE).json $@

$(ECO)/designs/$(TOP).json: $(ECO)/src/.applied flow/lib/eco_design.py
	$(PYTHON) flow/lib/eco_design.py $(ECO)/src $(ECO)/src/design.json $@

# The view holds copies, not links, because the checks find their root from
# their own resolved paths.
$(ECO)/view/.linked: $(ECO)/src/.applied FORCE
	rm -rf $(ECO)/view
	mkdir -p $(ECO)/view
	cp -r $$(ls -A | grep -v -x -e build -e .git $(foreach dir,$(ECO_COPIED),-e $(dir))) $(ECO)/view/
	cp -r $(addprefix $(ECO)/src/,$(ECO_COPIED)) $(ECO)/view/
	ln -s .. $(ECO)/view/build
	touch $@

eco-view: $(ECO)/view/.linked

# The ECO stage on each level's final database
ECO_VIEWS_$(LANE) :=
ECO_VIEWS_$(TOP) := $(ECO)/$(LANE)/final/$(LANE).lef $(foreach corner,slow fast typical,$(ECO)/$(LANE)/final/$(LANE)_$(corner).lib)
ECO_MACRO_GDS_$(LANE) :=
ECO_MACRO_GDS_$(TOP) := $(ECO)/$(LANE)/final/$(LANE).gds
ECO_MACRO_LEFS_$(LANE) :=
ECO_MACRO_LEFS_$(TOP) := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ECO)/$(LANE)/final/$(LANE).lef

# One layout session of the ECO: block, script
eco_session = mkdir -p $(ECO)/$(1)/logs && \
	BLOCK=$(1) OUT_DIR=$(ECO)/$(1) BASE_DIR=build/$(1) THREADS=$(THREADS) SDC=$(SDC_$(1)) \
	taskset -c $(CPUS) $(PNR) -no_splash -threads $(THREADS) -exit flow/lib/$(2).tcl \
	2>&1 | tee $(ECO)/$(1)/logs/$(2).log > /dev/null || \
	{ grep -E '^(Error|\[ERROR)' $(ECO)/$(1)/logs/$(2).log; exit 1; }

define eco_rules
eco-$(1): $(ECO)/$(1)/final/$(1).gds $(ECO)/$(1)/masks.txt $(ECO)/$(1)/synth/$(1).v

$(ECO)/$(1)/6_final.key: FORCE build/$(1)/6_final.odb $(SDC_$(1)) $(FLOW_COMMON) flow/lib/spares.tcl \
		flow/lib/metal_eco.tcl flow/lib/splice_nets.py flow/lib/metal_eco_final.tcl flow/$(1)/metal_eco.tcl \
		$(call FLOW_BLOCK,$(1)) $(ECO_VIEWS_$(1))
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),threads=$(THREADS))

# edits and routing, the changed nets' wiring spliced into the edited layout,
# then checks and the final files
$(ECO)/$(1)/6_final.odb: $(ECO)/$(1)/6_final.key
	$$(call eco_session,$(1),metal_eco)
	@grep -E '^eco:' $(ECO)/$(1)/logs/metal_eco.log
	$(PYTHON) flow/lib/splice_nets.py $(ECO)/$(1)/eco_edit.def $(ECO)/$(1)/eco_routed.def \
		$(ECO)/$(1)/eco_nets.txt $(ECO)/$(1)/eco_spliced.def
	$$(call eco_session,$(1),metal_eco_final)
	@grep -E '^(final|timing):' $(ECO)/$(1)/logs/metal_eco_final.log

$(ECO)/$(1)/final/$(1).def $(ECO)/$(1)/final/$(1).v $(ECO)/$(1)/final/$(1).spef: $(ECO)/$(1)/6_final.odb ;

$(ECO)/$(1)/final/$(1).gds: $(ECO)/$(1)/final/$(1).def flow/lib/gds.py $(ECO_MACRO_GDS_$(1))
	klayout -zz -rd design=$(1) -rd def_file=$$< -rd out_file=$$@ \
	-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lef_files="$(CELL_LEFS) $(ECO_MACRO_LEFS_$(1))" \
	-rd gds_files="$(CELL_GDS) $(ECO_MACRO_GDS_$(1))" \
	-r flow/lib/gds.py > $(ECO)/$(1)/logs/gds.log 2>&1 || { cat $(ECO)/$(1)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO)/$(1)/logs/gds.log | cut -c1-80

# masks that the ECO changed, against the base layout
$(ECO)/$(1)/masks.txt: build/$(1)/final/$(1).gds $(ECO)/$(1)/final/$(1).gds scripts/mask_diff
	$(PYTHON) scripts/mask_diff build/$(1)/final/$(1).gds $(ECO)/$(1)/final/$(1).gds \
		--top $(1) --allow $(ECO_LAYERS) > $$@.new || { cat $$@.new; exit 1; }
	@cat $$@.new
	@mv $$@.new $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call eco_rules,$(block))))

# lane timing views of the patched lane, one session for each corner
$(ECO)/$(LANE)/final/$(LANE)_%.lib: $(ECO)/$(LANE)/6_final.odb $(SDC_$(LANE)) flow/lib/views.tcl $(FLOW_COMMON)
	mkdir -p $(ECO)/$(LANE)/logs && VIEW=$* BLOCK=$(LANE) OUT_DIR=$(ECO)/$(LANE) \
	THREADS=$(THREADS) SDC=$(SDC_$(LANE)) \
	taskset -c $(CPUS) $(PNR) -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	2>&1 | tee $(ECO)/$(LANE)/logs/views_$*.log > /dev/null
	@test -s $@

$(ECO)/$(LANE)/final/$(LANE).abstract.lef: $(ECO)/$(LANE)/final/$(LANE)_slow.lib ;

# The patched lane's abstract must hold the same macro as the base one, which
# the top placed, and the base file stands for it.
$(ECO)/$(LANE)/final/$(LANE).lef: $(ECO)/$(LANE)/final/$(LANE).abstract.lef flow/lib/open_pins.py \
		flow/lib/lef_equal.py $(LANE_FINAL)/$(LANE).lef
	$(PYTHON) flow/lib/open_pins.py --cover M6 $< $@.written
	$(PYTHON) flow/lib/lef_equal.py $@.written $(LANE_FINAL)/$(LANE).lef
	rm $@.written
	cp $(LANE_FINAL)/$(LANE).lef $@

eco: eco-source $(addprefix eco-,$(BLOCKS)) eco-view

# sign-off of both patched levels, the lane first
signoff-eco: eco
	$(SIGNOFF) run signoff/$(LANE)_eco.toml -j 8 $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j 8 $(SIGNOFF_ARGS)

# the own post-layout checks and the timed netlist runs in the patched view
postcheck-eco: eco
	cd $(ECO)/view && $(POSTCHECK_ENV) PNR=$(PNR) scripts/extract_parasitics
	cd $(ECO)/view && $(POSTCHECK_ENV) PNR=$(PNR) scripts/flat_timing
	cd $(ECO)/view && $(POSTCHECK_ENV) PNR=$(PNR) scripts/clock_tree_report
	cd $(ECO)/view && $(POSTCHECK_ENV) PNR=$(PNR) scripts/gray_bus_report
	cd $(ECO)/view && scripts/slvt_share --stage final
	cd $(ECO)/view && $(POSTCHECK_ENV) scripts/scan_shift
	cd $(ECO)/view && $(POSTCHECK_ENV) PNR=$(PNR) scripts/shift_false_paths
	$(foreach block,$(BLOCKS),scripts/gds_boundary $(ECO)/$(block)/final/$(block).gds $(ECO)/$(block)/final/$(block).def &&) true
	scripts/spare_cells $(ECO)/$(LANE)/final/$(LANE).def --used
	scripts/spare_cells $(ECO)/$(TOP)/final/$(TOP).def --used --pairs \
		$(foreach lef,$(CELL_LEFS) $(ECO_MACRO_LEFS_$(TOP)),--lef $(lef))

gatesim-eco: eco
	cd $(ECO)/view && PNR=$(PNR) THREADS=4 scripts/gatesim_sdf --tests "relock skew8 no_edge"

# the pin order of the patched top, which must not differ from the committed one
pins-eco: eco
	$(PYTHON) scripts/pin_order.py $(ECO)/$(TOP)/final/$(TOP).def > views/$(TOP)_pins.csv
	git diff --exit-code views/$(TOP)_pins.csv

# The patched copy's own tests: the model's cases, the mutants of the new
# window condition, and sign-off's design and bench checks at both levels
eco-checks: eco-source
	cd $(ECO)/src && $(PYTHON) -m pytest -q tests/test_model.py
	WORK=$(CURDIR)/$(ECO)/mutants bash $(ECO)/src/tests/no_edge_mutants/run
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only lock,design,bench -j 8 --out $(ECO)/checks/$(TOP).bench
	$(SIGNOFF) run signoff/$(LANE)_eco.toml --only lock,design,bench -j 8 --out $(ECO)/checks/$(LANE).bench

endif
