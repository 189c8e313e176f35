# Hand-off folder for chip integration, from the final databases of both levels

HANDOFF_DIR ?= build/handoff
# folder that holds each level's build folder
HANDOFF_SOURCE ?= build
# Session logs go to HANDOFF_LOGS/<level>/logs. To hand off from a finished
# build without rewriting its files, point HANDOFF_LOGS elsewhere and give make -o
# for each of the top's functional views there, which are otherwise written
# again whenever the checkout is newer than they are.
HANDOFF_LOGS ?= $(HANDOFF_SOURCE)
HANDOFF_THREADS ?= 4
HANDOFF_CPUS ?= 0-3
STA ?= sta

HANDOFF_CORNERS := slow fast typical
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_LANE := $(HANDOFF_SOURCE)/$(LANE)/final
HANDOFF_TOP := $(HANDOFF_SOURCE)/$(TOP)/final
HANDOFF_LANE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/$(LANE)_$(corner).lib)

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/, \
	$(TOP).gds $(LANE).gds $(TOP).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(LANE)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(TOP)_shift_$(corner).lib) \
	$(TOP).v $(LANE).v $(TOP)_pg.v $(LANE)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(LANE)_$(corner).spef) \
	$(TOP).func.sdc $(TOP).shift.sdc $(TOP).func_fastgrade.sdc \
	tpg_phy_link_slow.lib tpg_phy_link_fast.lib $(TOP)_pins.csv \
	phy_link_check.v phy_link_check.sdc scan_shift_check.v scan_shift_check.sdc)

.PHONY: handoff handoff-check

handoff: $(HANDOFF_DIR)/manifest.txt
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	FASTGRADE_CORE_PERIOD=$(FASTGRADE_CORE_PERIOD) FASTGRADE_LINK_PERIOD=$(FASTGRADE_LINK_PERIOD) HANDOFF_DEF=$(HANDOFF_TOP)/$(TOP).def HANDOFF_LANE_LEF=$(HANDOFF_LANE)/$(LANE).lef \
	STA=$(STA) OPENROAD=$(OPENROAD) CPUS=$(HANDOFF_CPUS) \
	scripts/handoff_check $(HANDOFF_DIR)

# One layout tool session on the final database: block, script, log name,
# settings for the script
handoff_session = mkdir -p $(HANDOFF_LOGS)/$(1)/logs && \
	$(4) BLOCK=$(1) OUT_DIR=$(HANDOFF_SOURCE)/$(1) THREADS=$(HANDOFF_THREADS) \
	taskset -c $(HANDOFF_CPUS) $(PNR) -no_splash -threads $(HANDOFF_THREADS) -exit flow/lib/$(2).tcl \
	2>&1 | tee $(HANDOFF_LOGS)/$(1)/logs/$(3).log > /dev/null || \
	{ grep -E '^(Error|\[ERROR)' $(HANDOFF_LOGS)/$(1)/logs/$(3).log; exit 1; }

handoff_copy = mkdir -p $(@D) && cp $< $@.new && mv $@.new $@

# top timing views, one session for each corner, as the lane's
# They are kept in the top's final folder after the copy. The slow session also
# writes an abstract with supply stubs, as for the lane, which is removed so
# that the hand-off abstract is the top's only one.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP)_$(corner).lib)
$(HANDOFF_TOP)/$(TOP)_%.lib: $(HANDOFF_SOURCE)/$(TOP)/6_final.odb $(HANDOFF_LANE_VIEWS) $(SDC_$(TOP)) \
		flow/lib/views.tcl $(FLOW_COMMON)
	$(call handoff_session,$(TOP),views,views_$*,VIEW=$* SDC=$(SDC_$(TOP)))
	rm -f $(HANDOFF_TOP)/$(TOP).abstract.lef
	@test -s $@

# top shift-mode timing views, one session for each corner
# Their library names carry the mode, so that a chip session can read them
# beside the functional views of the same cell.
.SECONDARY: $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_TOP)/$(TOP)_shift_$(corner).lib)
$(HANDOFF_TOP)/$(TOP)_shift_%.lib: $(HANDOFF_SOURCE)/$(TOP)/6_final.odb $(HANDOFF_LANE_VIEWS) \
		$(SHIFT_SDC_$(TOP)) flow/lib/views_shift.tcl $(FLOW_COMMON)
	$(call handoff_session,$(TOP),views_shift,views_shift_$*,VIEW=$* SDC=$(SHIFT_SDC_$(TOP)))
	@test -s $@

# top abstract with its supply straps as pins
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_SOURCE)/$(TOP)/6_final.odb flow/lib/abstract.tcl flow/lib/open_pins.py $(FLOW_COMMON)
	mkdir -p $(@D)
	$(call handoff_session,$(TOP),abstract,handoff_abstract,ABSTRACT=$@.written)
	@grep '^abstract:' $(HANDOFF_LOGS)/$(TOP)/logs/handoff_abstract.log
	$(PYTHON) flow/lib/open_pins.py --cover M6 $@.written $@.new
	rm $@.written
	mv $@.new $@

# each mode's constraints, resolved on the final database
$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_SOURCE)/$(TOP)/6_final.odb constraints/$(TOP).%.sdc \
		$(HANDOFF_LANE_VIEWS) flow/lib/handoff_sdc.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(call handoff_session,$(TOP),handoff_sdc,handoff_sdc_$*,SDC=constraints/$(TOP).$*.sdc HANDOFF_SDC=$@)
	@test -s $@

# the fast grade's functional constraints: the functional SDC with the core
# and link clocks at the grade's periods
$(HANDOFF_DIR)/$(TOP).func_fastgrade.sdc: $(HANDOFF_SOURCE)/$(TOP)/6_final.odb constraints/$(TOP).func.sdc \
		$(HANDOFF_LANE_VIEWS) flow/lib/handoff_sdc.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(call handoff_session,$(TOP),handoff_sdc,handoff_sdc_func_fastgrade,CORE_PERIOD=$(FASTGRADE_CORE_PERIOD) \
		LINK_PERIOD=$(FASTGRADE_LINK_PERIOD) \
		SDC=constraints/$(TOP).func.sdc HANDOFF_SDC=$@)
	@test -s $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_TOP)/$(TOP)_%.lib
	$(handoff_copy)

$(HANDOFF_DIR)/$(LANE)_%.lib: $(HANDOFF_LANE)/$(LANE)_%.lib
	$(handoff_copy)

# Each level's layout, netlists and parasitics
# The kit's extraction rules hold one RC corner, so every corner gets the
# same parasitics.
define handoff_level
$(HANDOFF_DIR)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/final/$(1).gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1).v: $(HANDOFF_SOURCE)/$(1)/final/$(1).v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)_%.spef: $(HANDOFF_SOURCE)/$(1)/final/$(1).spef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)_pg.v: $(HANDOFF_SOURCE)/$(1)/6_final.odb flow/lib/power_netlist.tcl $(FLOW_COMMON)
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),power_netlist,handoff_power_netlist,POWER_NETLIST=$$@)
	@test -s $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call handoff_level,$(block))))

# PHY view, pin order and the netlists and constraints of the link and shift checks
$(HANDOFF_DIR)/tpg_phy_link_%.lib: views/tpg_phy_link_%.lib
	$(handoff_copy)

$(HANDOFF_DIR)/$(TOP)_pins.csv: views/$(TOP)_pins.csv
	$(handoff_copy)

$(HANDOFF_DIR)/phy_link_check.%: tests/cases/phy_link_check.%
	$(handoff_copy)

$(HANDOFF_DIR)/scan_shift_check.%: tests/cases/scan_shift_check.%
	$(handoff_copy)

# manifest: hash, size in bytes and name of every file
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES)
	{ echo "# Coupar-TPG hand-off: sha256, size in bytes, file"; \
	  echo "# The ASAP7 extraction rules hold one RC corner, so the slow, fast and typical"; \
	  echo "# parasitics of each level are one extraction, written once for each corner."; \
	  cd $(HANDOFF_DIR) && for file in $(notdir $(HANDOFF_FILES)); do \
	    echo "$$(sha256sum $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $$file"; \
	  done; } > $@.new
	mv $@.new $@
	@find $(HANDOFF_DIR) -maxdepth 1 -type f ! -name manifest.txt $(foreach file,$(notdir $(HANDOFF_FILES)),! -name $(file)) \
		-printf 'handoff: %f is left from an earlier hand-off\n' -delete
