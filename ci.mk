# Landing check, run by .ci/run as `make ci`

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-own ci-gds ci-shift-paths ci-equiv ci-early

ci: ci-model ci-bench ci-own ci-layout ci-gds ci-shift-paths ci-equiv ci-early
	@echo "ci: every step passed"

# reference model against the hand-worked cases
ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# sign-off's lock, design, bench and coverage checks at both levels, and the
# mutants at the top, whose draw covers the lane's modules too
ci-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/$(TOP).bench
	$(SIGNOFF) run signoff/$(LANE).toml --only lock,design,bench,coverage -j 8 --out $(CI_OUT)/$(LANE).bench

# the project's own RTL checks
ci-own:
	scripts/buffer_depths
	scripts/reset_xcheck
	scripts/mutant_overflow
	scripts/mutant_survivors
	scripts/gate_mutants
	scripts/reset_outputs
	tests/bench_pkg/run
	tests/spare_cells/run
	tests/mask_diff/run
	bash tests/no_edge_mutants/run
	bash tests/workload_seed2/run
	bash tests/bench_runs/run

# the placed lane netlist against the RTL
ci-equiv: place-$(LANE)
	$(MAKE) equiv-$(LANE) EQUIV_NETLIST_$(LANE)=build/$(LANE)/3_place.v

# constraints and taps of every level before routing
ci-early: place-$(LANE) place-$(TOP)
	$(SIGNOFF) run signoff/$(LANE).toml --early build/$(LANE)/3_place.def --out $(CI_OUT)/$(LANE).early
	$(SIGNOFF) run signoff/$(TOP).toml --early build/$(TOP)/3_place.def --out $(CI_OUT)/$(TOP).early

# the same DEF streams to the same GDS, byte for byte
ci-gds: place-$(LANE)
	mkdir -p $(CI_OUT)/gds
	$(call stream_gds,$(LANE),build/$(LANE)/3_place.def,$(CI_OUT)/gds/first.gds,$(CI_OUT)/gds/first.log)
	$(call stream_gds,$(LANE),build/$(LANE)/3_place.def,$(CI_OUT)/gds/second.gds,$(CI_OUT)/gds/second.log)
	cd $(CI_OUT)/gds && sha256sum first.gds second.gds && cmp first.gds second.gds

# the shift-mode hold false paths end on scan flops whose SE is scan_en
ci-shift-paths: place-$(LANE)
	PNR=$(PNR) scripts/shift_false_paths --stage place $(LANE)
