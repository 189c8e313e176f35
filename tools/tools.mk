# Tool commands and the synthesis and equivalence rules, included by the root Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TCLSH ?= tclsh
# the layout tool's own commands, behind neutral names for the layout flow
PNR_HOOKS ?= tools/pnr_hooks.tcl
# four-state runs from X: no initial-value options here
SIM_RUN ?= sim --threads 4 --build-threads 4
export SYNTH EQUIV SIM SIM_RUN PNR_HOOKS

SYNTH_BLOCKS := tpg_lane coupar_tpg
RTL_SOURCES := $(wildcard rtl/*.sv)
SYNTH_SCRIPTS := tools/synth.tcl tools/libraries.tcl

# synthesis
.PHONY: synth $(addprefix synth-,$(SYNTH_BLOCKS))
synth: $(addprefix synth-,$(SYNTH_BLOCKS))

define synth_rule
synth-$(1): build/$(1)/synth/$(1).v

# The key holds the inputs' hashes, so synthesis is redone when their content
# changes and not when only their dates do.
build/$(1)/synth/$(1).key: FORCE $(SYNTH_SCRIPTS) constraints/$(1).func.sdc $(RTL_SOURCES)
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),synth=$(SYNTH) period=$(BUILD_CORE_PERIOD))

build/$(1)/synth/$(1).v: build/$(1)/synth/$(1).key
	mkdir -p build/$(1)/synth
	rm -rf build/$(1)/synth/stages
	CORE_PERIOD=$(BUILD_CORE_PERIOD) $(SYNTH) tools/synth.tcl $(1) > build/$(1)/synth/synth.log 2>&1 || (tail -20 build/$(1)/synth/synth.log; exit 1)
	cat build/$(1)/synth/summary.txt
endef
$(foreach block,$(SYNTH_BLOCKS),$(eval $(call synth_rule,$(block))))

# equivalence
# EQUIV_NETLIST_<block> names a later netlist of the same RTL, such as the placed one.
.PHONY: equiv $(addprefix equiv-,$(SYNTH_BLOCKS))
equiv: $(addprefix equiv-,$(SYNTH_BLOCKS))

define equiv_rule
EQUIV_NETLIST_$(1) ?= build/$(1)/synth/$(1).v
equiv-$(1): build/$(1)/synth/$(1).v
	$(TCLSH) tools/equiv.tcl $(1) $$(EQUIV_NETLIST_$(1)) build/$(1)/synth/stages > build/$(1)/equiv.log 2>&1; \
	status=$$$$?; grep -E 'Verdict|^equivalence' build/$(1)/equiv.log; exit $$$$status
endef
$(foreach block,$(SYNTH_BLOCKS),$(eval $(call equiv_rule,$(block))))

# synthesis of the patched copy of a metal-only ECO (eco.mk)
define eco_synth_rule
build/eco/$(1)/synth/$(1).key: FORCE $(SYNTH_SCRIPTS) constraints/$(1).func.sdc build/eco/src.key
	@$$(call write_key,$$@,$$(filter-out FORCE,$$^),synth=$(SYNTH))

build/eco/$(1)/synth/$(1).v: build/eco/$(1)/synth/$(1).key build/eco/src/.applied
	mkdir -p build/eco/$(1)/synth
	rm -rf build/eco/$(1)/synth/stages
	RTL_DIR=build/eco/src/rtl $(SYNTH) tools/synth.tcl $(1) build/eco/$(1)/synth > build/eco/$(1)/synth/synth.log 2>&1 || \
		(tail -20 build/eco/$(1)/synth/synth.log; exit 1)
	cat build/eco/$(1)/synth/summary.txt
endef
$(foreach block,$(SYNTH_BLOCKS),$(eval $(call eco_synth_rule,$(block))))
