# Alderamin-LPM build
# make ci-flow and make ci-equiv are what CI runs; the stage rules live in tools/flow.mk.

.DEFAULT_GOAL := all

include tools/flow.mk

.PHONY: all signoff signoff-pipe signoff-pipe-quick signoff-top
all: pipe-gds views top-gds pictures

# the README's pictures of the final levels, coarser than the build's; generated, committed with this rule
.PHONY: doc-pictures
doc-pictures: $(PIPE)/6_final.odb $(TOP)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(PIPE)/6_final.def PICTURE_PNG=doc/lpm_pipe.png PICTURE_RESOLUTION=0.12 \
		$(DRAW) flow/picture.tcl > $(PIPE)/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=doc/lpm_top.png PICTURE_RESOLUTION=0.3 \
		PARTITION_VIEWS=$(OUT)/lpm_pipe/views $(DRAW) flow/picture.tcl > $(TOP)/logs/doc_picture.log 2>&1
	test -s doc/lpm_pipe.png && test -s doc/lpm_top.png

# sign-off, one whole run at a time; the quick run judges timing between layouts
SIGNOFF_JOBS := 4

signoff-pipe-quick: $(PIPE)/6_final.gds
	signoff run signoff/lpm_pipe.toml --only slack,electrical,clocks --out $(BUILD)/signoff_pipe_quick

signoff-pipe: $(PIPE)/6_final.gds
	signoff run signoff/lpm_pipe.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/6_final.gds $(VIEW_FILES)
	signoff run signoff/lpm_top.toml -j $(SIGNOFF_JOBS)

# Every level is signed off and every own check run, even after a failure, so that one run shows all verdicts.
SIGNOFF_STEPS := signoff-pipe signoff-top checks

signoff:
	@mkdir -p $(BUILD); passed=0; failed=0; verdicts=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdicts="$$verdicts\npass  $$step"; \
		else failed=$$((failed + 1)); verdicts="$$verdicts\nFAIL  $$step"; fi; \
	done; \
	printf "$$verdicts\n" | tee $(BUILD)/signoff_verdicts.txt; \
	echo "signoff: $$passed passed, $$failed failed" | tee -a $(BUILD)/signoff_verdicts.txt; \
	test $$failed -eq 0

# own checks on the final levels: floorplan and scan targets, scan shift, four-state reset, flat timing
CHECKS := $(BUILD)/checks
CHECK_STEPS := check-floorplan-pipe check-floorplan-top check-scan-pipe check-scan-top check-four-state-rtl \
	check-four-state-netlist check-flat-timing
.PHONY: checks $(CHECK_STEPS)

checks:
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(CHECKS)/$$step.log 2>&1; then passed=$$((passed + 1)); echo "pass  $$step"; \
		else failed=$$((failed + 1)); echo "FAIL  $$step"; tail -15 $(CHECKS)/$$step.log; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-floorplan-pipe: $(PIPE)/6_final.gds
	scripts/check_floorplan --level lpm_pipe --def $(PIPE)/6_final.def --start $(PIPE)/2_1_floorplan.def \
		--chains $(PIPE)/scan_chains.txt --pending signoff/pending

check-floorplan-top: $(TOP)/6_final.gds
	scripts/check_floorplan --level lpm_top --def $(TOP)/6_final.def --chains $(TOP)/scan_chains.txt \
		--partition-chains $(PIPE)/scan_chains.txt --lef $(VIEWS)/lpm_pipe.lef --pending signoff/pending

check-scan-pipe: $(PIPE)/6_final.gds
	scripts/scan_shift --top lpm_pipe --netlist $(PIPE)/6_final.v --simulator "$(SIMULATE)" --build $(CHECKS)/scan_pipe

check-scan-top: $(TOP)/6_final.gds
	scripts/scan_shift --top lpm_top --netlist $(TOP)/6_final.v --netlist $(PIPE)/6_final.v \
		--simulator "$(SIMULATE)" --build $(CHECKS)/scan_top

check-four-state-rtl:
	scripts/four_state --simulator "$(SIMULATE)" --build $(CHECKS)/four_state_rtl

check-four-state-netlist: $(TOP)/6_final.gds
	scripts/four_state --netlist $(TOP)/6_final.v --netlist $(PIPE)/6_final.v --simulator "$(SIMULATE)" \
		--build $(CHECKS)/four_state_netlist

check-flat-timing: $(TOP)/6_final.gds
	scripts/flat_timing --sta "$(LAYOUT)" --top-netlist $(TOP)/6_final.v --partition-netlist $(PIPE)/6_final.v \
		--top-spef $(TOP)/6_final.spef --partition-spef $(PIPE)/6_final.spef --build $(CHECKS)/flat_timing

include ci.mk
