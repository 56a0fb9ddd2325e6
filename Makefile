# Alderamin-LPM build
# make ci-flow and make ci-equiv are what CI runs; the stage rules live in tools/flow.mk.

.DEFAULT_GOAL := all

include tools/flow.mk

.PHONY: all signoff signoff-pipe signoff-pipe-quick signoff-top signoff-pipe-final signoff-top-final
all: pipe-gds views top-gds $(TOP_VIEW_FILES) pictures final fast derivative lp

# the README's pictures of the final levels, coarser than the build's, the final partition's spares, the
# rehearsal's changed nets, the speed grade's levels and the low-power revision's levels with the partition's clock
# gates highlighted; generated, committed with this rule
.PHONY: doc-pictures
doc-pictures: $(PIPE)/6_final.odb $(TOP)/6_final.odb flow/picture.tcl eco fast derivative lp
	PICTURE_DEF=$(PIPE)/6_final.def PICTURE_PNG=doc/lpm_pipe.png PICTURE_RESOLUTION=0.12 \
		$(DRAW) flow/picture.tcl > $(PIPE)/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=doc/lpm_top.png PICTURE_RESOLUTION=0.3 \
		PARTITION_VIEWS=$(OUT)/lpm_pipe/views $(DRAW) flow/picture.tcl > $(TOP)/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(FINAL)/lpm_pipe/6_final.def PICTURE_PNG=doc/lpm_pipe_spares.png PICTURE_RESOLUTION=0.12 \
		PICTURE_CELLS='spare_*' $(DRAW) flow/picture.tcl > $(FINAL)/lpm_pipe/logs/doc_picture_spares.log 2>&1
	PICTURE_DEF=$(ECO_BUILD)/lpm_pipe/6_final.def PICTURE_PNG=doc/lpm_pipe_$(ECO).png PICTURE_RESOLUTION=0.03 \
		PICTURE_CELLS='spare_d00_*' PICTURE_NETS=$(ECO_BUILD)/lpm_pipe/reports/6_final.changed_nets.txt \
		PICTURE_AREA="$$(cat $(ECO_BUILD)/lpm_pipe/reports/6_final.eco_area.txt)" \
		$(DRAW) flow/picture.tcl > $(ECO_BUILD)/lpm_pipe/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(FAST)/lpm_pipe/6_final.def PICTURE_PNG=doc/lpm_pipe_fast.png PICTURE_RESOLUTION=0.12 \
		$(DRAW) flow/picture.tcl > $(FAST)/lpm_pipe/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(FAST)/lpm_top/6_final.def PICTURE_PNG=doc/lpm_top_fast.png PICTURE_RESOLUTION=0.3 \
		PARTITION_VIEWS=$(OUT)/fast/lpm_pipe/views $(DRAW) flow/picture.tcl > $(FAST)/lpm_top/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(DERIV)/lpm_top/6_final.def PICTURE_PNG=doc/lpm_top_2x2.png PICTURE_RESOLUTION=0.3 \
		PARTITION_VIEWS=$(OUT)/final/lpm_pipe/views $(DRAW) flow/picture.tcl > $(DERIV)/lpm_top/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(LP)/lpm_pipe/6_final.def PICTURE_PNG=doc/lpm_pipe_lp.png PICTURE_RESOLUTION=0.12 \
		PICTURE_CELLS='*_clock_gate*' $(DRAW) flow/picture.tcl > $(LP)/lpm_pipe/logs/doc_picture.log 2>&1
	PICTURE_DEF=$(LP)/lpm_top/6_final.def PICTURE_PNG=doc/lpm_top_lp.png PICTURE_RESOLUTION=0.3 \
		PARTITION_VIEWS=$(OUT)/lp/lpm_pipe/views $(DRAW) flow/picture.tcl > $(LP)/lpm_top/logs/doc_picture.log 2>&1
	test -s doc/lpm_pipe.png && test -s doc/lpm_top.png && test -s doc/lpm_pipe_spares.png && test -s doc/lpm_pipe_$(ECO).png \
		&& test -s doc/lpm_pipe_fast.png && test -s doc/lpm_top_fast.png && test -s doc/lpm_top_2x2.png \
		&& test -s doc/lpm_pipe_lp.png && test -s doc/lpm_top_lp.png

# final revision: the patches in eco/ applied to a copy of the RTL and bench, laid out from the base's floorplan
FINAL := $(BUILD)/final
FINAL_SRC := $(FINAL)/src
FINAL_PATCHES := eco/final_rtl.patch eco/final_bench.patch
FINAL_MAKE = $(MAKE) --no-print-directory BUILD=$(FINAL) RTL_DIR=$(FINAL_SRC)/rtl BASE_BUILD=$(BUILD)
.PHONY: final final-src final-pipe final-top

final: final-top

# The copy is made again only when the patch or the base's sources change.
final-src:
	@mkdir -p $(FINAL)
	@{ sha256sum $(FINAL_PATCHES) $$(find rtl tb -type f | sort); } | sha256sum > $(FINAL)/src.inputs.new
	@if cmp -s $(FINAL)/src.inputs.new $(FINAL)/src.inputs && test -d $(FINAL_SRC); then rm $(FINAL)/src.inputs.new; \
	else rm -rf $(FINAL_SRC) && mkdir -p $(FINAL_SRC) && cp -r rtl tb $(FINAL_SRC)/ \
		&& for patch in $(FINAL_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FINAL_SRC) < $$patch || exit 1; done \
		&& mv $(FINAL)/src.inputs.new $(FINAL)/src.inputs && echo "final-src: patched copy in $(FINAL_SRC)"; fi

final-pipe: final-src $(PIPE)/2_1_floorplan.odb
	$(FINAL_MAKE) pipe-gds views

final-top: final-pipe $(TOP)/2_1_floorplan.odb
	$(FINAL_MAKE) top-gds

# 1.1 GHz speed grade of the final revision: the final RTL laid out again at 909 ps in the final revision's
# floorplan, which gives it the same outline, partition places, pins and power grid
FAST := $(BUILD)/fast
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_DIR=$(FINAL_SRC)/rtl BASE_BUILD=$(FINAL) GRADE=fast
.PHONY: fast fast-pipe fast-top

fast: fast-top

fast-pipe: final-pipe
	$(FAST_MAKE) pipe-gds views

fast-top: fast-pipe final-top
	$(FAST_MAKE) top-gds

# low-power revision of the final revision: the SRAM clock gates of eco/lp_rtl.patch on a copy of the final
# revision's RTL, both levels laid out again in the final revision's floorplan with its outline, places and pins,
# under the lp row of the grade table (the partition's update and read-back budgets) and flow/grade_lp.tcl; it is
# judged by the final revision's bench as it is
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := eco/lp_rtl.patch
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL_DIR=$(LP_SRC)/rtl BASE_BUILD=$(FINAL) GRADE=lp
.PHONY: lp lp-src lp-pipe lp-top

lp: lp-top

lp-src: final-src
	@mkdir -p $(LP)
	@{ sha256sum $(LP_PATCHES) $$(find $(FINAL_SRC)/rtl -type f | sort); } | sha256sum > $(LP)/src.inputs.new
	@if cmp -s $(LP)/src.inputs.new $(LP)/src.inputs && test -d $(LP_SRC); then rm $(LP)/src.inputs.new; \
	else rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r $(FINAL_SRC)/rtl $(LP_SRC)/ \
		&& for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < $$patch || exit 1; done \
		&& mv $(LP)/src.inputs.new $(LP)/src.inputs && echo "lp-src: patched copy in $(LP_SRC)"; fi

lp-pipe: lp-src final-pipe
	$(LP_MAKE) pipe-gds views

lp-top: lp-pipe final-top
	$(LP_MAKE) top-gds

# two-row derivative of the final revision: the final revision's top RTL in a floorplan of its own, the
# partitions in two rows of two (flow/lpm_top_2x2), with the final revision's hardened partition as it stands;
# this builds only the top
DERIV := $(BUILD)/2x2
DERIV_MAKE = $(MAKE) --no-print-directory BUILD=$(DERIV) RTL_DIR=$(FINAL_SRC)/rtl PLAN=2x2 PARTITION=$(FINAL)/lpm_pipe
.PHONY: derivative

derivative: final-pipe
	$(DERIV_MAKE) top-gds

# a functional ECO (ECO, the member-select rehearsal eco1 unless set): the patches in eco/ applied to a copy of
# the final revision's RTL and bench
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/$(ECO)_rtl.patch eco/$(ECO)_bench.patch
.PHONY: eco-src

eco-src: final-src
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum $(ECO_PATCHES) $$(find $(FINAL_SRC) -type f | sort); } | sha256sum > $(ECO_BUILD)/src.inputs.new
	@if cmp -s $(ECO_BUILD)/src.inputs.new $(ECO_BUILD)/src.inputs && test -d $(ECO_SRC); then rm $(ECO_BUILD)/src.inputs.new; \
	else rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(FINAL_SRC)/rtl $(FINAL_SRC)/tb $(ECO_SRC)/ \
		&& for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done \
		&& mv $(ECO_BUILD)/src.inputs.new $(ECO_BUILD)/src.inputs && echo "eco-src: patched copy in $(ECO_SRC)"; fi

# the change laid out: the changed RTL synthesized, the patch on the final partition, the final top with its views
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl
.PHONY: eco eco-synth

eco: final-top eco-synth
	$(MAKE) --no-print-directory $(ECO_TOP)/6_final.gds $(ECO_VIEW_FILES)

eco-synth: eco-src
	$(ECO_MAKE) $(ECO_BUILD)/lpm_pipe/1_synth.v

# hand-off of the three revisions, the derivative and the low-power revision: the top's GDS, both levels' netlists, SPEF, constraints
# by mode, sign-off timing reports, the scan-enable tree's timing in shift mode at SS and FF, and the top's
# LEF and Liberty for the chip; `make signoff` must have run first
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
.PHONY: handoff handoff-base handoff-final handoff-fast handoff-2x2 handoff-lp

handoff: handoff-base handoff-final handoff-fast handoff-2x2 handoff-lp

handoff-base: $(TOP)/6_final.gds $(TOP_VIEW_FILES)
	$(call handoff,base,$(BUILD)/lpm_top,lpm_top,$(BUILD)/lpm_pipe,lpm_pipe,)

handoff-final: final-top
	$(FINAL_MAKE) $(FINAL)/lpm_top/views/lpm_top.lef
	$(call handoff,final,$(FINAL)/lpm_top,lpm_top_final,$(FINAL)/lpm_pipe,lpm_pipe_final,)

handoff-fast: fast-top
	$(FAST_MAKE) $(FAST)/lpm_top/views/lpm_top.lef
	$(call handoff,fast,$(FAST)/lpm_top,lpm_top_fast,$(FAST)/lpm_pipe,lpm_pipe_fast,/fast)

handoff-lp: lp-top
	$(LP_MAKE) $(LP)/lpm_top/views/lpm_top.lef
	$(call handoff,lp,$(LP)/lpm_top,lpm_top_lp,$(LP)/lpm_pipe,lpm_pipe_lp,/lp)

# the derivative ships the final revision's partition views with its own top
handoff-2x2: derivative
	$(DERIV_MAKE) $(DERIV)/lpm_top/views/lpm_top.lef
	$(call handoff,2x2,$(DERIV)/lpm_top,lpm_top_2x2,$(FINAL)/lpm_pipe,lpm_pipe_final,)

# $(call handoff,NAME,TOP'S FOLDER,TOP'S SIGN-OFF,PARTITION'S FOLDER,PARTITION'S SIGN-OFF,GRADE'S CONSTRAINTS FOLDER)
define handoff
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(addprefix $(HANDOFF)/$(1)/,gds netlist spef views constraints timing)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/gds/lpm_top.gds
	for level in lpm_pipe lpm_top; do \
		case $$level in lpm_pipe) folder=$(abspath $(4)); signoff=$(5);; lpm_top) folder=$(abspath $(2)); signoff=$(3);; esac; \
		cp $$folder/6_final.v $(HANDOFF)/$(1)/netlist/$$level.v || exit 1; \
		cp $$folder/6_final.spef $(HANDOFF)/$(1)/spef/$$level.spef || exit 1; \
		cp $$folder/views/$$level.lef $$folder/views/$${level}_*.lib $(HANDOFF)/$(1)/views/ || exit 1; \
		views=; test $$level = lpm_top && views=PARTITION_VIEWS=$(abspath $(4))/views; \
		for mode in $(HANDOFF_MODES); do \
			(cd $$folder && env FLOW_DIR=$(ROOT)/flow RESULTS=$$folder \
				CONSTRAINTS=$(ROOT)/constraints/$$level$(6) MODE=$$mode $$views \
				HANDOFF_SDC=$(abspath $(HANDOFF))/$(1)/constraints/$${level}_$$mode.sdc \
				$(LAYOUT) $(ROOT)/flow/handoff.tcl > $(abspath $(HANDOFF))/$(1)/handoff_$${level}_$$mode.log 2>&1) \
				|| { tail -20 $(HANDOFF)/$(1)/handoff_$${level}_$$mode.log; exit 1; }; \
			for corner in $(HANDOFF_CORNERS); do \
				for check in setup hold; do \
					report=$(BUILD)/signoff/$$signoff/timing/$$mode/$$corner/$$check.rpt; \
					test -s $$report || { echo "handoff: no sign-off report $$report"; exit 1; }; \
					cp $$report $(HANDOFF)/$(1)/timing/$${level}_$${mode}_$${corner}_$$check.rpt; \
				done; \
			done; \
		done; \
		for corner in slow fast; do \
			kit=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
			(cd $$folder && env FLOW_DIR=$(ROOT)/flow RESULTS=$$folder \
				CONSTRAINTS=$(ROOT)/constraints/$$level$(6) CORNER=$$corner $$views \
				SCAN_ENABLE_REPORT=$(abspath $(HANDOFF))/$(1)/timing/$${level}_shift_$${kit}_scan_enable.rpt \
				$(LAYOUT) $(ROOT)/flow/scan_enable.tcl > $(abspath $(HANDOFF))/$(1)/scan_enable_$${level}_$$corner.log 2>&1) \
				|| { tail -20 $(HANDOFF)/$(1)/scan_enable_$${level}_$$corner.log; exit 1; }; \
		done; \
	done
	mkdir -p $(HANDOFF)/logs/$(1) && mv $(HANDOFF)/$(1)/*.log $(HANDOFF)/logs/$(1)/
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	echo "handoff: $(1) in $(HANDOFF)/$(1), $$(wc -l < $(HANDOFF)/$(1)/MANIFEST.sha256) files"
endef

# sign-off, one whole run at a time; the quick run judges timing between layouts
SIGNOFF_JOBS := 4
SIGNOFF_RUNS := signoff-run-pipe signoff-run-top signoff-run-pipe-final signoff-run-top-final signoff-run-pipe-$(ECO) \
	signoff-run-top-$(ECO) signoff-run-pipe-fast signoff-run-top-fast signoff-run-top-2x2 signoff-run-pipe-lp \
	signoff-run-top-lp
.PHONY: $(SIGNOFF_RUNS)

signoff-pipe-quick: $(PIPE)/6_final.gds
	signoff run signoff/lpm_pipe.toml --only slack,electrical,clocks --out $(BUILD)/signoff_pipe_quick

signoff-pipe: $(PIPE)/6_final.gds
	$(MAKE) --no-print-directory signoff-run-pipe

signoff-top: $(TOP)/6_final.gds $(VIEW_FILES)
	$(MAKE) --no-print-directory signoff-run-top

signoff-pipe-final: final-pipe $(PIPE)/6_final.gds
	$(MAKE) --no-print-directory signoff-run-pipe-final

signoff-top-final: final-top $(TOP)/6_final.gds
	$(MAKE) --no-print-directory signoff-run-top-final

# the command alone, on what is built
signoff-run-pipe:
	signoff run signoff/lpm_pipe.toml -j $(SIGNOFF_JOBS)

signoff-run-top:
	signoff run signoff/lpm_top.toml -j $(SIGNOFF_JOBS)

signoff-run-pipe-final:
	signoff run signoff/lpm_pipe_final.toml -j $(SIGNOFF_JOBS)

signoff-run-top-final:
	signoff run signoff/lpm_top_final.toml -j $(SIGNOFF_JOBS)

signoff-run-pipe-fast:
	signoff run signoff/lpm_pipe_fast.toml -j $(SIGNOFF_JOBS)

signoff-run-top-fast:
	signoff run signoff/lpm_top_fast.toml -j $(SIGNOFF_JOBS)

signoff-run-top-2x2:
	signoff run signoff/lpm_top_2x2.toml -j $(SIGNOFF_JOBS)

signoff-run-pipe-lp:
	signoff run signoff/lpm_pipe_lp.toml -j $(SIGNOFF_JOBS)

signoff-run-top-lp:
	signoff run signoff/lpm_top_lp.toml -j $(SIGNOFF_JOBS)

signoff-run-pipe-$(ECO):
	signoff run signoff/lpm_pipe_$(ECO).toml -j $(SIGNOFF_JOBS)

signoff-run-top-$(ECO):
	signoff run signoff/lpm_top_$(ECO).toml -j $(SIGNOFF_JOBS)

# Recorded figures (runs/signoff.csv). A top's run takes power and levels from its partition's own run, so
# each chain records its partition first and records its tops only after that run has said SIGNOFF PASS; a
# chain stops there otherwise. RECORD picks chains, all of them by default.
RECORD_CHAINS := lpm_pipe:lpm_top lpm_pipe_final:lpm_top_final:lpm_top_2x2 lpm_pipe_$(ECO):lpm_top_$(ECO) \
	lpm_pipe_fast:lpm_top_fast lpm_pipe_lp:lpm_top_lp
RECORD ?= $(RECORD_CHAINS)
.PHONY: record

record:
	@for chain in $(RECORD); do \
		partition=$${chain%%:*}; \
		signoff run signoff/$$partition.toml --record -j $(SIGNOFF_JOBS) | tail -1; \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", ""))' \
			$(BUILD)/signoff/$$partition/report.json 2>/dev/null); \
		case "$$verdict" in *PASS*) ;; *) echo "record: $$partition says '$$verdict', so its tops are not recorded"; exit 1;; esac; \
		for top in $$(echo $${chain#*:} | tr : ' '); do \
			signoff run signoff/$$top.toml --record -j $(SIGNOFF_JOBS) | tail -1; \
		done; \
	done

# The revisions, the rehearsal, the speed grade and the derivative are built first, one after the other, and
# each build is a step of its own in the summary. They are then signed off side by side, partition before
# top (the derivative after the final revision, whose partition it takes), and the own checks run last. The
# chains can't collide: their steps are the signoff-run targets, which have no prerequisites, so no make in
# them hashes or rebuilds a stage, and each sign-off run writes only its own folder. Every step runs even
# after a failure, each verdict is printed with the command's last line, and the run fails at the end if any
# step failed.
BUILD_STEPS := build-base build-final build-$(ECO) build-fast build-2x2 build-lp
SIGNOFF_CHAINS := signoff-run-pipe,signoff-run-top signoff-run-pipe-final,signoff-run-top-final \
	wait-pipe-final,signoff-run-top-2x2 signoff-run-pipe-$(ECO),signoff-run-top-$(ECO) \
	signoff-run-pipe-fast,signoff-run-top-fast signoff-run-pipe-lp,signoff-run-top-lp
VERDICTS := $(BUILD)/verdicts
comma := ,
.PHONY: $(BUILD_STEPS)

build-base: $(TOP)/6_final.gds $(TOP_VIEW_FILES)

build-final: final

build-$(ECO): eco

build-fast: fast

build-2x2: derivative

build-lp: lp

# The derivative's top waits in a chain of its own until the final partition's run has ended.
.PHONY: wait-pipe-final
wait-pipe-final:
	@until test -s $(VERDICTS)/signoff-run-pipe-final; do sleep 10; done

signoff:
	@rm -rf $(VERDICTS); mkdir -p $(VERDICTS)
	@for step in $(BUILD_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(VERDICTS)/$$step.log 2>&1; then echo pass > $(VERDICTS)/$$step; \
		else echo FAIL > $(VERDICTS)/$$step; tail -5 $(VERDICTS)/$$step.log; fi; \
	done
	@for chain in $(SIGNOFF_CHAINS); do \
		( for step in $$(echo $$chain | tr , ' '); do \
			if $(MAKE) --no-print-directory $$step > $(VERDICTS)/$$step.log 2>&1; then echo pass > $(VERDICTS)/$$step; \
			else echo FAIL > $(VERDICTS)/$$step; fi; \
		done ) & \
	done; wait
	@if $(MAKE) --no-print-directory checks > $(VERDICTS)/checks.log 2>&1; then echo pass > $(VERDICTS)/checks; \
	else echo FAIL > $(VERDICTS)/checks; fi
	@failed=0; for step in $(BUILD_STEPS) $(filter-out wait-%,$(subst $(comma), ,$(SIGNOFF_CHAINS))) checks; do \
		verdict=$$(cat $(VERDICTS)/$$step 2>/dev/null || echo FAIL); \
		test "$$verdict" = pass || failed=$$((failed + 1)); \
		summary=$$(grep -E '^SIGNOFF|^checks:' $(VERDICTS)/$$step.log | tail -1); \
		test -n "$$summary" || test "$$verdict" = pass || summary=$$(grep -v '^make' $(VERDICTS)/$$step.log | tail -1); \
		printf "%-5s %-23s %s\n" "$$verdict" $$step "$$summary"; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# own checks on the final levels of both revisions: floorplan and scan targets, scan shift, four-state reset,
# flat timing, the proof of the short table's equivalent mutant, and the identity of the two revisions'
# outline, placements and pins
CHECKS := $(BUILD)/checks
REVISION_CHECKS := check-floorplan-pipe check-floorplan-top check-scan-pipe check-scan-top check-four-state-rtl \
	check-four-state-netlist check-flat-timing check-mutant-proof check-reset-cones
# The low-power revision has RTL of its own, but its short table is the final revision's, whose equivalent
# mutant check-mutant-proof-final proves.
LP_CHECKS := check-floorplan-pipe check-floorplan-top check-scan-pipe check-scan-top check-four-state-rtl \
	check-four-state-netlist check-flat-timing check-reset-cones
# The speed grade has the final revision's RTL, so its own checks are those of its layout.
GRADE_CHECKS := check-floorplan-pipe check-floorplan-top check-scan-pipe check-scan-top check-four-state-netlist \
	check-flat-timing check-reset-cones
CHECK_STEPS := $(REVISION_CHECKS) $(addsuffix -final,$(REVISION_CHECKS)) check-identity check-identity-$(ECO) \
	check-scan-pipe-$(ECO) check-flat-timing-$(ECO) check-eco-refusal $(addsuffix -fast,$(GRADE_CHECKS)) check-identity-fast \
	check-floorplan-top-2x2 check-scan-top-2x2 check-four-state-netlist-2x2 check-flat-timing-2x2 check-views-2x2 \
	check-reset-cones-2x2 \
	$(addsuffix -lp,$(LP_CHECKS)) check-identity-lp check-trace-lp
.PHONY: checks $(CHECK_STEPS)

checks:
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(CHECKS)/$$step.log 2>&1; then passed=$$((passed + 1)); echo "pass  $$step"; \
		else failed=$$((failed + 1)); echo "FAIL  $$step"; tail -15 $(CHECKS)/$$step.log; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call revision_checks,SUFFIX,LEVELS' BUILD,PREREQUISITE,DESIGN DESCRIPTION,REVISION,GRADE,TOP VIEWS' MAKE,RTL COPY)
define revision_checks
check-floorplan-pipe$(1): $(3)
	scripts/check_floorplan --level lpm_pipe --def $(2)/lpm_pipe/6_final.def --start $(2)/lpm_pipe/2_1_floorplan.def \
		--chains $(2)/lpm_pipe/scan_chains.txt --revision $(5) --pending signoff/pending \
		--limits signoff/lpm_pipe$(if $(6),_$(6)).limits.toml $(if $(6),--grade $(6))

check-floorplan-top$(1): $(3)
	$(7) $(2)/lpm_top/views/lpm_top.lef
	scripts/check_floorplan --level lpm_top --def $(2)/lpm_top/6_final.def --chains $(2)/lpm_top/scan_chains.txt \
		--partition-chains $(2)/lpm_pipe/scan_chains.txt --lef $(2)/lpm_pipe/views/lpm_pipe.lef --pending signoff/pending \
		--limits signoff/lpm_top$(if $(6),_$(6)).limits.toml $(if $(6),--grade $(6)) \
		--abstract $(2)/lpm_top/views/lpm_top.lef

check-scan-pipe$(1): $(3)
	scripts/scan_shift --top lpm_pipe --netlist $(2)/lpm_pipe/6_final.v --simulator "$(SIMULATE)" \
		--build $(CHECKS)/scan_pipe$(1)

check-scan-top$(1): $(3)
	scripts/scan_shift --top lpm_top --netlist $(2)/lpm_top/6_final.v --netlist $(2)/lpm_pipe/6_final.v \
		--simulator "$(SIMULATE)" --build $(CHECKS)/scan_top$(1)

check-four-state-rtl$(1): $(if $(8),$(8),$(if $(1),final-src))
	scripts/four_state --design $(4) --simulator "$(SIMULATE)" --build $(CHECKS)/four_state_rtl$(1)

check-four-state-netlist$(1): $(3)
	scripts/four_state --design $(4) --netlist $(2)/lpm_top/6_final.v --netlist $(2)/lpm_pipe/6_final.v \
		--simulator "$(SIMULATE)" --build $(CHECKS)/four_state_netlist$(1)

# the equivalent mutant of the short table's length compare, which the sign-off's prover leaves undecided
check-mutant-proof$(1): $(if $(1),final-src)
	tools/mutant_proof.sh --build $(CHECKS)/mutant_proof$(1) $(if $(1),--sources $(FINAL_SRC)) \
		tests/cases/checks/short_table_length_bit0.patch

# The AXI master's pins, which its reset may move at any time, reach the slave's registers alone: whatever
# outlives an AXI reset takes a write from the slave's registers, never from the pins through logic.
check-reset-cones$(1): $(3)
	scripts/reset_cones --top lpm_top --netlist $(2)/lpm_top/6_final.v --netlist $(2)/lpm_pipe/6_final.v \
		--pins 's_axi_.*' --inside u_axi.

check-flat-timing$(1): $(3)
	scripts/flat_timing --sta "$(LAYOUT)" --top-netlist $(2)/lpm_top/6_final.v --partition-netlist $(2)/lpm_pipe/6_final.v \
		--top-spef $(2)/lpm_top/6_final.spef --partition-spef $(2)/lpm_pipe/6_final.spef --build $(CHECKS)/flat_timing$(1) \
		--constraints constraints/lpm_top$(if $(6),/$(6))
endef

$(eval $(call revision_checks,,$(BUILD),$(TOP)/6_final.gds,designs/lpm_top.json,base,,$(MAKE) --no-print-directory))
$(eval $(call revision_checks,-final,$(FINAL),final-top,designs/lpm_top_final.json,final,,$(FINAL_MAKE)))
$(eval $(call revision_checks,-fast,$(FAST),fast-top,designs/lpm_top_fast.json,final,fast,$(FAST_MAKE)))
$(eval $(call revision_checks,-lp,$(LP),lp-top,designs/lpm_top_lp.json,final,lp,$(LP_MAKE),lp-src))

# two-row derivative: its own top with the final revision's partition as it stands
check-floorplan-top-2x2: derivative
	$(DERIV_MAKE) $(DERIV)/lpm_top/views/lpm_top.lef
	scripts/check_floorplan --level lpm_top --plan 2x2 --def $(DERIV)/lpm_top/6_final.def \
		--chains $(DERIV)/lpm_top/scan_chains.txt --partition-chains $(FINAL)/lpm_pipe/scan_chains.txt \
		--lef $(FINAL)/lpm_pipe/views/lpm_pipe.lef --pending signoff/pending --limits signoff/lpm_top_2x2.limits.toml \
		--abstract $(DERIV)/lpm_top/views/lpm_top.lef

check-scan-top-2x2: derivative
	scripts/scan_shift --top lpm_top --netlist $(DERIV)/lpm_top/6_final.v --netlist $(FINAL)/lpm_pipe/6_final.v \
		--simulator "$(SIMULATE)" --build $(CHECKS)/scan_top_2x2

check-four-state-netlist-2x2: derivative
	scripts/four_state --design designs/lpm_top_2x2.json --netlist $(DERIV)/lpm_top/6_final.v \
		--netlist $(FINAL)/lpm_pipe/6_final.v --simulator "$(SIMULATE)" --build $(CHECKS)/four_state_netlist_2x2

check-reset-cones-2x2: derivative
	scripts/reset_cones --top lpm_top --netlist $(DERIV)/lpm_top/6_final.v --netlist $(FINAL)/lpm_pipe/6_final.v \
		--pins 's_axi_.*' --inside u_axi.

# Flat timing reads netlists and parasitics only. The partition's parasitics hold for either orientation, and
# the top's own hold its wires to the mirrored pins.
check-flat-timing-2x2: derivative
	scripts/flat_timing --sta "$(LAYOUT)" --top-netlist $(DERIV)/lpm_top/6_final.v --partition-netlist $(FINAL)/lpm_pipe/6_final.v \
		--top-spef $(DERIV)/lpm_top/6_final.spef --partition-spef $(FINAL)/lpm_pipe/6_final.spef \
		--build $(CHECKS)/flat_timing_2x2 --constraints constraints/lpm_top

# The derivative's sign-off configuration must name the final configuration's partition views, and every
# partition view that its stages read (as their logs name it) must equal the final one byte for byte. The GDS
# merge names no input in its log, so the partition GDS is the one that DERIV_MAKE gives it.
check-views-2x2: derivative
	$(call compare_views,$(DERIV)/lpm_top/logs,signoff/lpm_top_2x2.toml,signoff/lpm_top_final.toml,$(FINAL)/lpm_pipe/6_final.gds,$(CHECKS)/views_2x2)

# $(call partition_views,CONFIGURATION): the lpm_pipe macro's views in a sign-off configuration, a role and a
# path on each line
partition_views = python3 -c 'import sys, tomllib; \
	found = [macro for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", []) if macro.get("name") == "lpm_pipe"]; \
	len(found) == 1 or sys.exit(f"{sys.argv[1]}: {len(found)} lpm_pipe macros"); \
	views = dict(lef=found[0]["lef"], gds=found[0]["gds"], **{f"lib_{corner}": path for corner, path in found[0]["lib"].items()}); \
	print("\n".join(f"{role} {path}" for role, path in sorted(views.items())))' $(1)

# $(call compare_views,LOGS,CONFIGURATION,FINAL CONFIGURATION,PARTITION GDS,WORK FOLDER)
define compare_views
	rm -rf $(5) && mkdir -p $(5)
	$(call partition_views,$(3)) > $(5)/final.txt
	$(call partition_views,$(2)) > $(5)/derivative.txt
	diff $(5)/final.txt $(5)/derivative.txt
	grep -ohE '[^ ]+/lpm_pipe(_[a-z]+)?\.(lef|lib)' $(1)/*.log | sort -u > $(5)/read.txt
	grep -q '/lpm_pipe\.lef$$' $(5)/read.txt || { echo "views: no partition LEF named in $(1)"; exit 1; }
	echo $(4) >> $(5)/read.txt
	while read -r path; do \
		file=$$(basename $$path); \
		case $$file in lpm_pipe.lef) role=lef;; lpm_pipe_*.lib) role=lib_$${file#lpm_pipe_}; role=$${role%.lib};; \
			*.gds) role=gds;; *) role=;; esac; \
		view=$$(awk -v role="$$role" '$$1 == role {print $$2}' $(5)/final.txt); \
		test -n "$$view" || { echo "views: $$path has no counterpart in $(3)"; exit 1; }; \
		cmp $$path $$view || exit 1; \
		sha256sum $$path; \
	done < $(5)/read.txt
	echo "views: $$(wc -l < $(5)/read.txt) partition files read by the derivative equal those of $(3)"
endef

check-identity: $(TOP)/6_final.gds $(TOP_VIEW_FILES) final-top
	$(FINAL_MAKE) $(FINAL)/lpm_top/views/lpm_top.lef
	scripts/check_identity --base-top $(TOP)/6_final.def --final-top $(FINAL)/lpm_top/6_final.def \
		--base-partition $(PIPE)/6_final.def --final-partition $(FINAL)/lpm_pipe/6_final.def \
		--base-lef $(VIEWS)/lpm_pipe.lef --final-lef $(FINAL)/lpm_pipe/views/lpm_pipe.lef \
		--base-top-lef $(TOP_VIEWS)/lpm_top.lef --final-top-lef $(FINAL)/lpm_top/views/lpm_top.lef

# the speed grade drops in for the final revision: the same outline, partition places and pins
check-identity-fast: final-top fast-top
	$(FINAL_MAKE) $(FINAL)/lpm_top/views/lpm_top.lef
	$(FAST_MAKE) $(FAST)/lpm_top/views/lpm_top.lef
	scripts/check_identity --base-top $(FINAL)/lpm_top/6_final.def --final-top $(FAST)/lpm_top/6_final.def \
		--base-partition $(FINAL)/lpm_pipe/6_final.def --final-partition $(FAST)/lpm_pipe/6_final.def \
		--base-lef $(FINAL)/lpm_pipe/views/lpm_pipe.lef --final-lef $(FAST)/lpm_pipe/views/lpm_pipe.lef \
		--base-top-lef $(FINAL)/lpm_top/views/lpm_top.lef --final-top-lef $(FAST)/lpm_top/views/lpm_top.lef

# the low-power revision drops in for the final revision: the same outline, partition places and pins; its
# partition's abstract alone states SYMMETRY X
check-identity-lp: final-top lp-top
	$(FINAL_MAKE) $(FINAL)/lpm_top/views/lpm_top.lef
	$(LP_MAKE) $(LP)/lpm_top/views/lpm_top.lef
	scripts/check_identity --base-top $(FINAL)/lpm_top/6_final.def --final-top $(LP)/lpm_top/6_final.def \
		--base-partition $(FINAL)/lpm_pipe/6_final.def --final-partition $(LP)/lpm_pipe/6_final.def \
		--base-lef $(FINAL)/lpm_pipe/views/lpm_pipe.lef --final-lef $(LP)/lpm_pipe/views/lpm_pipe.lef \
		--base-top-lef $(FINAL)/lpm_top/views/lpm_top.lef --final-top-lef $(LP)/lpm_top/views/lpm_top.lef \
		--final-partition-symmetry X

# the low-power revision against the final revision, cycle by cycle at the pipe's ports and row registers
check-trace-lp: lp-src final-src
	scripts/trace_compare --reference $(FINAL_SRC)/rtl --candidate $(LP_SRC)/rtl --simulator "$(SIMULATE)" \
		--build $(CHECKS)/trace_lp

# the change: the final top's layout unchanged, with the partition's outline and pins, its partition's chains,
# and flat timing of the final top with it
check-identity-$(ECO): eco
	cmp $(FINAL)/lpm_top/6_final.def $(ECO_TOP)/6_final.def
	scripts/check_identity --base-top $(FINAL)/lpm_top/6_final.def --final-top $(ECO_TOP)/6_final.def \
		--base-partition $(FINAL)/lpm_pipe/6_final.def --final-partition $(ECO_PIPE)/6_final.def \
		--base-lef $(FINAL)/lpm_pipe/views/lpm_pipe.lef --final-lef $(ECO_PIPE)/views/lpm_pipe.lef

check-scan-pipe-$(ECO): eco
	scripts/scan_shift --top lpm_pipe --netlist $(ECO_BUILD)/lpm_pipe/6_final.v --simulator "$(SIMULATE)" \
		--build $(CHECKS)/scan_pipe_$(ECO)

check-flat-timing-$(ECO): eco
	scripts/flat_timing --sta "$(LAYOUT)" --top-netlist $(ECO_BUILD)/lpm_top/6_final.v --partition-netlist $(ECO_BUILD)/lpm_pipe/6_final.v \
		--top-spef $(ECO_BUILD)/lpm_top/6_final.spef --partition-spef $(ECO_BUILD)/lpm_pipe/6_final.spef --build $(CHECKS)/flat_timing_$(ECO)

# The ECO stage must stop on a patch that asks for more spares of a kind than the partition holds.
ECO_REFUSAL := $(CHECKS)/eco_refusal
check-eco-refusal: eco
	rm -rf $(ECO_REFUSAL) && mkdir -p $(ECO_REFUSAL)/reports
	if (cd $(ECO_REFUSAL) && env FLOW_DIR=$(ROOT)/flow RESULTS=$(abspath $(ECO_REFUSAL)) REPORTS=$(abspath $(ECO_REFUSAL))/reports \
		CONSTRAINTS=$(ROOT)/constraints/lpm_pipe CORNERS="$(CORNERS)" START=$(OUT)/final/lpm_pipe/6_final.odb \
		START_SPEF=$(OUT)/final/lpm_pipe/6_final.spef PATCH=$(ROOT)/tests/cases/checks/eco_spares_exhausted.tcl \
		SYNTH_NETLIST=$(OUT)/$(ECO)/lpm_pipe/1_synth.v $(LAYOUT) $(ROOT)/flow/lpm_pipe/eco_change.tcl > eco.log 2>&1); then \
		echo "eco refusal: the stage took a patch that the spares can't serve"; exit 1; fi
	grep -E 'no free spare offers' $(ECO_REFUSAL)/eco.log || { tail -5 $(ECO_REFUSAL)/eco.log; exit 1; }
	test ! -e $(ECO_REFUSAL)/6_final.odb

include ci.mk
