# Continuous integration steps; `make ci` runs them all and prints a closing count.

SIGNOFF := signoff
CI_OUT := $(BUILD)/signoff
CI_STEPS := ci-model ci-checks ci-function-pipe ci-function-top ci-function-pipe-final ci-function-top-final \
	ci-function-pipe-$(ECO) ci-function-top-$(ECO) ci-design-fast ci-flow ci-floorplan ci-equiv ci-early-pipe ci-early-top \
	ci-early-pipe-fast ci-early-top-fast ci-design-2x2 ci-early-top-2x2 ci-function-lp ci-early-pipe-lp ci-early-top-lp

.PHONY: ci model $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model and its vectors
ci-model:
	$(MAKE) -C model test check-vectors check-vectors-final check-vectors-eco1

# the own checks fail on their planted faults
ci-checks: lp-src
	scripts/self_test --simulator "$(SIMULATE)" --sta "$(LAYOUT)" --build $(BUILD)/checks/self_test

# bench, coverage and mutants, design description and lock on each level
ci-function-pipe:
	$(SIGNOFF) run signoff/lpm_pipe.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_pipe_function

ci-function-top:
	$(SIGNOFF) run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_function

# the same on the final revision's patched copy of the RTL and bench
ci-function-pipe-final: final-src
	$(SIGNOFF) run signoff/lpm_pipe_final.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_pipe_final_function

ci-function-top-final: final-src
	$(SIGNOFF) run signoff/lpm_top_final.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_final_function

# and on the functional ECO's copy (the member-select rehearsal)
ci-function-pipe-$(ECO): eco-src
	$(SIGNOFF) run signoff/lpm_pipe_$(ECO).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_pipe_$(ECO)_function

ci-function-top-$(ECO): eco-src
	$(SIGNOFF) run signoff/lpm_top_$(ECO).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_$(ECO)_function

# The speed grade has the final revision's RTL and bench, so its bench, coverage and mutants are those above;
# its own are the lock, the design description and the early checks.
ci-design-fast: final-src
	$(SIGNOFF) run signoff/lpm_pipe_fast.toml --only lock,design --out $(CI_OUT)/ci_pipe_fast_design
	$(SIGNOFF) run signoff/lpm_top_fast.toml --only lock,design --out $(CI_OUT)/ci_top_fast_design

# The derivative has the final revision's RTL, bench and partition, so its own are the lock, the design
# description and the early checks of its top.
ci-design-2x2: final-src
	$(SIGNOFF) run signoff/lpm_top_2x2.toml --only lock,design --out $(CI_OUT)/ci_top_2x2_design

ci-early-top-2x2: final-src
	$(DERIV_MAKE) $(DERIV)/lpm_top/1_synth.v
	$(SIGNOFF) run signoff/lpm_top_2x2.toml --early $(DERIV)/lpm_top/1_synth.v --out $(CI_OUT)/ci_top_2x2_early

# The low-power revision is judged by the final revision's bench as it is; its coverage and mutants run in
# make signoff.
ci-function-lp: lp-src
	$(SIGNOFF) run signoff/lpm_pipe_lp.toml --only lock,design,bench --out $(CI_OUT)/ci_pipe_lp_function
	$(SIGNOFF) run signoff/lpm_top_lp.toml --only lock,design,bench --out $(CI_OUT)/ci_top_lp_function

# the low-power partition placed with its spares in the final revision's floorplan, and its top synthesized
ci-early-pipe-lp: lp-src $(PIPE)/2_1_floorplan.odb
	$(FINAL_MAKE) $(FINAL)/lpm_pipe/2_1_floorplan.odb
	$(LP_MAKE) $(LP)/lpm_pipe/3_spares.odb $(LP)/lpm_pipe/3_place.checked
	$(SIGNOFF) run signoff/lpm_pipe_lp.toml --early $(LP)/lpm_pipe/3_spares.def --out $(CI_OUT)/ci_pipe_lp_early

ci-early-top-lp: lp-src
	$(LP_MAKE) $(LP)/lpm_top/1_synth.v
	$(SIGNOFF) run signoff/lpm_top_lp.toml --early $(LP)/lpm_top/1_synth.v --out $(CI_OUT)/ci_top_lp_early

# floorplan and scan targets of the placed partition with its spares
ci-floorplan: ci-flow
	scripts/check_floorplan --level lpm_pipe --def $(PIPE)/3_spares.def --start $(PIPE)/2_1_floorplan.def \
		--chains $(PIPE)/scan_chains.txt --pending signoff/pending

# constraints and taps before routing
ci-early-pipe: ci-flow
	$(SIGNOFF) run signoff/lpm_pipe.toml --early $(PIPE)/3_spares.def --out $(CI_OUT)/ci_pipe_early

ci-early-top: top-synth
	$(SIGNOFF) run signoff/lpm_top.toml --early $(TOP)/1_synth.v --out $(CI_OUT)/ci_top_early

# the speed grade's partition placed with its spares in the final revision's floorplan, and its top synthesized
ci-early-pipe-fast: final-src $(PIPE)/2_1_floorplan.odb
	$(FINAL_MAKE) $(FINAL)/lpm_pipe/2_1_floorplan.odb
	$(FAST_MAKE) $(FAST)/lpm_pipe/3_spares.odb $(FAST)/lpm_pipe/3_place.checked
	$(SIGNOFF) run signoff/lpm_pipe_fast.toml --early $(FAST)/lpm_pipe/3_spares.def --out $(CI_OUT)/ci_pipe_fast_early

ci-early-top-fast: final-src
	$(FAST_MAKE) $(FAST)/lpm_top/1_synth.v
	$(SIGNOFF) run signoff/lpm_top_fast.toml --early $(FAST)/lpm_top/1_synth.v --out $(CI_OUT)/ci_top_fast_early

# update models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model all
