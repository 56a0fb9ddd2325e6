# Stage rules: gatesyn synthesizes, laypnr lays out, openroad draws, eqcheck proves.
# A stage runs again only when the hash of its inputs changes (the .inputs files).

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build
ROOT := $(CURDIR)
OUT := $(abspath $(BUILD))
PIPE := $(BUILD)/lpm_pipe
TOP := $(BUILD)/lpm_top

SYNTH := gatesyn
LAYOUT := laypnr -exit
SIMULATE := poppy sim
DRAW := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
STREAM := klayout -zz
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; openroad -version; eqcheck --version)

# RTL_DIR is the final revision's patched copy when BASE_BUILD names the base's build
RTL_DIR ?= rtl
PIPE_RTL := $(RTL_DIR)/lib/lpm_pkg.sv $(filter-out $(RTL_DIR)/lib/lpm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/lib/*.sv))) \
	$(sort $(wildcard $(RTL_DIR)/pipe/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/pipe/*.sv)))
TOP_RTL := $(PIPE_RTL) $(sort $(wildcard $(RTL_DIR)/top/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/top/*.sv)))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# GRADE names a speed grade other than the 1.0 GHz one, whose constraints stand in constraints/LEVEL/GRADE and
# read the level's own with the grade's row of constraints/grades.tcl. A stage's hash takes all three files, and the
# layout stages read the grade's own settings in flow/grade_GRADE.tcl.
GRADE ?=
level_constraints = constraints/$(1)$(if $(GRADE),/$(GRADE))
func_sdc = $(call level_constraints,$(1))/func.sdc $(if $(GRADE),constraints/$(1)/func.sdc) constraints/grades.tcl

# PLAN names a floorplan of the top other than the row's. The top's stage scripts then stand in
# flow/lpm_top_PLAN, and the partition's in flow/lpm_pipe as always.
PLAN ?=
level_dir = flow/$(1)$(if $(and $(PLAN),$(filter lpm_top,$(1))),_$(PLAN))
# a stage's scripts for its hash: the plan's own and the row's, which the plan's may read
level_scripts = $(sort $(call level_dir,$(1))/$(2).tcl flow/$(1)/$(2).tcl)

FLOW_COMMON := flow/lib.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl)
PLACE_COMMON := $(FLOW_COMMON) flow/place.tcl flow/stitch.tcl flow/check.tcl
HOOKS := $(ROOT)/tools/hooks
PLATFORM := $(FLOW_HOME)/platforms/asap7

# repair from the clock tree on is judged at both corners in one session
CORNERS := slow fast

# the routed partition's views, which the top reads in every stage; PARTITION names the partition's build
# folder, the level's own unless a derivative top takes another build's hardened partition as it stands,
# which this make then never builds
PARTITION ?= $(PIPE)
VIEWS := $(PARTITION)/views
VIEW_FILES := $(VIEWS)/lpm_pipe.lef $(VIEWS)/lpm_pipe_slow.lib $(VIEWS)/lpm_pipe_typical.lib $(VIEWS)/lpm_pipe_fast.lib
level_views = $(if $(filter lpm_top,$(1)),$(VIEW_FILES))
level_env = $(if $(filter lpm_top,$(1)),PARTITION_VIEWS=$(abspath $(VIEWS)))

# GDS merge: the DEF read with the platform's layer map and LEFs, every cell's layout from the kit;
# the fakeram macros ship no layout and stay as their LEF pins
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call inputs,FILES,WORDS): $@ holds the hash of FILES and WORDS and is rewritten only when that changes.
# The scratch file carries the shell's process number, so two makes that reach the same stage can't remove
# each other's file.
define inputs
	@mkdir -p $(@D) $(@D)/logs $(@D)/reports
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $$new \
		&& if cmp -s $$new $@; then rm $$new; else mv $$new $@ && echo "$(@F): inputs changed"; fi
endef

# $(call layout,LEVEL,SCRIPT,LOG,VARIABLES); LEVEL may sit in a folder of the build, as $(ECO)/lpm_pipe
define layout
	(cd $(BUILD)/$(1) && FLOW_DIR=$(ROOT)/flow RESULTS=$(OUT)/$(1) \
	REPORTS=$(OUT)/$(1)/reports CONSTRAINTS=$(ROOT)/$(call level_constraints,$(notdir $(1))) HOOKS=$(HOOKS) \
	$(if $(GRADE),GRADE=$(GRADE)) $(4) \
	$(LAYOUT) $(ROOT)/$(2) > logs/$(3).log 2>&1) || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: FORCE synth floorplan scan place spares cts route final gds views pictures ci-flow ci-equiv \
	pipe-synth pipe-floorplan pipe-scan pipe-place pipe-spares pipe-cts pipe-route pipe-final pipe-gds \
	top-synth top-floorplan top-scan top-place top-spares top-cts top-route top-final top-gds
FORCE:

# The input hashes and stage results are kept, though later stages are all that make is asked for. Each
# stage's hash takes in the stage before, which is brought up to date first.
.SECONDARY:

synth: pipe-synth top-synth
floorplan: pipe-floorplan top-floorplan
scan: pipe-scan top-scan
place: pipe-place top-place
spares: pipe-spares top-spares
cts: pipe-cts top-cts
route: pipe-route top-route
final: pipe-final top-final
gds: pipe-gds top-gds
views: $(VIEW_FILES)
pictures: $(PIPE)/3_place.png $(TOP)/3_place.png $(PIPE)/6_final.png $(TOP)/6_final.png

pipe-synth: $(PIPE)/1_synth.v
pipe-floorplan: $(PIPE)/2_1_floorplan.odb
pipe-scan: $(PIPE)/2_2_scan.odb
pipe-place: $(PIPE)/3_place.odb $(PIPE)/3_place.checked
pipe-spares: $(PIPE)/3_spares.odb
pipe-cts: $(PIPE)/4_cts.odb
pipe-route: $(PIPE)/5_2_route.odb
pipe-final: $(PIPE)/6_final.odb
pipe-gds: $(PIPE)/6_final.gds
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan: $(TOP)/2_2_scan.odb
top-place: $(TOP)/3_place.odb $(TOP)/3_place.checked
top-spares: $(TOP)/3_spares.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# synthesis
$(BUILD)/%/1_synth.inputs: FORCE
	$(call inputs,$(if $(filter lpm_top,$*),$(TOP_RTL),$(PIPE_RTL)) tools/synth.tcl $(call func_sdc,$*) $(SIGNOFF_SDC),$*)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	rm -rf $(BUILD)/$*/1_synth.stages
	$(SYNTH) tools/synth.tcl $* $(BUILD)/$* $(call level_constraints,$*)/func.sdc \
		$(if $(filter lpm_top,$*),$(TOP_RTL),$(PIPE_RTL)) > $(BUILD)/$*/logs/1_synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$*/logs/1_synth.log
	cat $(BUILD)/$*/reports/1_synth.counts.rpt

ifndef BASE_BUILD
# floorplan; the partition's width follows from the standard-cell area of its first synthesis
$(PIPE)/2_1_floorplan.inputs: FORCE $(PIPE)/1_synth.v
	$(call inputs,$(PIPE)/1_synth.v $(FLOW_COMMON) flow/pin_order.tcl flow/lpm_pipe/floorplan.tcl $(call func_sdc,lpm_pipe),)

$(TOP)/2_1_floorplan.inputs: FORCE $(TOP)/1_synth.v $(VIEW_FILES)
	$(call inputs,$(TOP)/1_synth.v $(FLOW_COMMON) flow/pin_order.tcl $(call level_dir,lpm_top)/floorplan.tcl $(call func_sdc,lpm_top) $(VIEW_FILES),)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/2_1_floorplan.inputs
	$(call layout,$*,$(call level_dir,$*)/floorplan.tcl,2_1_floorplan,$(call level_env,$*))
else
# final revision: the new netlist in the base's floorplan, with the base's taps and power grid
FINAL_FLOORPLAN := flow/final/def_text.tcl flow/final/netlist.tcl flow/final/floorplan.tcl

$(BUILD)/%/2_1_floorplan.inputs: FORCE $(BUILD)/%/1_synth.v $(BASE_BUILD)/%/2_1_floorplan.def
	$(call inputs,$(BUILD)/$*/1_synth.v $(BASE_BUILD)/$*/2_1_floorplan.def $(FLOW_COMMON) $(FINAL_FLOORPLAN) \
		$(call func_sdc,$*) $(call level_views,$*),)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/2_1_floorplan.inputs
	$(call layout,$*,flow/final/netlist.tcl,2_0_netlist,LEVEL=$* BASE_RESULTS=$(abspath $(BASE_BUILD))/$* $(call level_env,$*))
	$(call layout,$*,flow/final/floorplan.tcl,2_1_floorplan,LEVEL=$* BASE_RESULTS=$(abspath $(BASE_BUILD))/$* $(call level_env,$*))
endif

# scan flip-flops
$(BUILD)/%/2_2_scan.inputs: FORCE $(BUILD)/%/2_1_floorplan.odb
	$(call inputs,$(BUILD)/$*/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl $(call level_views,$*),)

$(BUILD)/%/2_2_scan.odb: $(BUILD)/%/2_2_scan.inputs
	$(call layout,$*,flow/scan.tcl,2_2_scan,$(call level_env,$*))

# placement
$(BUILD)/%/3_place.inputs: FORCE $(BUILD)/%/2_2_scan.odb
	$(call inputs,$(BUILD)/$*/2_2_scan.odb $(PLACE_COMMON) $(call level_scripts,$*,place) $(call func_sdc,$*) $(call level_views,$*),)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs
	$(call layout,$*,$(call level_dir,$*)/place.tcl,3_place,$(call level_env,$*))
	cat $(BUILD)/$*/reports/3_place.slack.rpt

# unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, SLVT share
$(BUILD)/%/3_place.checked: $(BUILD)/%/3_place.odb tools/check_flow.sh
	tools/check_flow.sh $(BUILD)/$*
	touch $@

# spare cells, tied off, in clusters over the logic area
$(BUILD)/%/3_spares.inputs: FORCE $(BUILD)/%/3_place.odb
	$(call inputs,$(BUILD)/$*/3_place.odb $(FLOW_COMMON) flow/spares.tcl $(call level_scripts,$*,spares) $(call func_sdc,$*) \
		$(call level_views,$*),)

$(BUILD)/%/3_spares.odb: $(BUILD)/%/3_spares.inputs
	$(call layout,$*,$(call level_dir,$*)/spares.tcl,3_spares,$(call level_env,$*))
	grep -E '^spares:' $(BUILD)/$*/logs/3_spares.log

# clock tree, then repair at both corners
$(BUILD)/%/4_cts.inputs: FORCE $(BUILD)/%/3_spares.odb
	$(call inputs,$(BUILD)/$*/3_spares.odb $(FLOW_COMMON) flow/cts.tcl $(call level_scripts,$*,cts) tools/hooks/clock_tree.tcl \
		$(call func_sdc,$*) $(call level_views,$*),)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.inputs
	$(call layout,$*,$(call level_dir,$*)/cts.tcl,4_cts,CORNERS="$(CORNERS)" $(call level_env,$*))
	cat $(BUILD)/$*/reports/4_cts.slack.rpt $(BUILD)/$*/reports/4_cts.arrivals.rpt

# global route, then repair on its wires
$(BUILD)/%/5_1_grt.inputs: FORCE $(BUILD)/%/4_cts.odb
	$(call inputs,$(BUILD)/$*/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl $(call level_scripts,$*,global_route) \
		$(call func_sdc,$*) $(call level_views,$*),)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.inputs
	$(call layout,$*,$(call level_dir,$*)/global_route.tcl,5_1_grt,CORNERS="$(CORNERS)" $(call level_env,$*))
	grep -E 'GRT-9038|GRT-9010|GRT-9011' $(BUILD)/$*/logs/5_1_grt.log | tail -3
	cat $(BUILD)/$*/reports/5_1_grt.slack.rpt

# detailed route, antennas, fill, the routed DEF and netlist
$(BUILD)/%/5_2_route.inputs: FORCE $(BUILD)/%/5_1_grt.odb
	$(call inputs,$(BUILD)/$*/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl $(call level_scripts,$*,detail_route) \
		$(call func_sdc,$*) $(call level_views,$*),)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.inputs
	$(call layout,$*,$(call level_dir,$*)/detail_route.tcl,5_2_route,CORNERS="$(CORNERS)" $(call level_env,$*))
	grep -E '^route:' $(BUILD)/$*/logs/5_2_route.log
	cat $(BUILD)/$*/reports/5_2_route.slack.rpt

# ECO on the routed database: the last hold and setup misses, repaired and routed incrementally
$(BUILD)/%/6_final.inputs: FORCE $(BUILD)/%/5_2_route.odb
	$(call inputs,$(BUILD)/$*/5_2_route.odb $(FLOW_COMMON) flow/eco.tcl $(call level_scripts,$*,eco) \
		$(call func_sdc,$*) $(call level_views,$*),)

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.inputs
	$(call layout,$*,$(call level_dir,$*)/eco.tcl,6_final,CORNERS="$(CORNERS)" $(call level_env,$*))
	grep -E '^eco:' $(BUILD)/$*/logs/6_final.log
	cat $(BUILD)/$*/reports/6_final.slack.rpt

# GDS of each level from its final DEF; the top takes the partition's GDS as the layout of lpm_pipe
# $(call stream,LEVEL FOLDER,EXTRA LEFS,EXTRA LAYOUTS)
define stream
	$(STREAM) -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(1)/6_final.def -rd lefs="$(CELL_LEFS) $(2)" \
		-rd layouts="$(CELL_GDS) $(3)" -rd allow_empty='fake.*' -rd out=$@ -r flow/gds.py > $(1)/logs/6_final_gds.log 2>&1 \
		|| { tail -20 $(1)/logs/6_final_gds.log; rm -f $@; exit 1; }
	tail -2 $(1)/logs/6_final_gds.log
endef

$(PIPE)/6_final.gds: $(PIPE)/6_final.odb flow/gds.py
	$(call stream,$(PIPE),,)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION)/6_final.gds flow/gds.py
	$(call stream,$(TOP),$(abspath $(VIEWS))/lpm_pipe.lef,$(abspath $(PARTITION))/6_final.gds)

# The views' constraints are the functional ones without the driving cells, which name the slow library, and
# with scan_en free, so that the views carry its setup and hold checks for the scan modes.
VIEW_SDC_DROP := set_driving_cell|set_case_analysis 0 .get_ports scan_en.

# a routed level's abstract and timing views for the level above, each corner in a session of its own
# $(call views,LEVEL,VARIABLES)
define views
	mkdir -p $(BUILD)/$(1)/views
	{ $(if $(GRADE),echo 'set speed_grade $(GRADE)';) grep -v -E '$(VIEW_SDC_DROP)' constraints/$(notdir $(1))/func.sdc; } \
		> $(BUILD)/$(1)/views/func_view.sdc
	cp constraints/grades.tcl $(BUILD)/$(1)/grades.tcl
	for corner in fast typical slow; do \
		$(call layout,$(1),flow/abstract.tcl,views_$$corner,CORNER=$$corner VIEWS=$(OUT)/$(1)/views \
			VIEW_SDC=$(OUT)/$(1)/views/func_view.sdc $(2)); \
	done
endef

# the routed partition's, which the top reads
ifeq ($(PARTITION),$(PIPE))
$(PIPE)/views.inputs: FORCE $(PIPE)/6_final.odb
	$(call inputs,$(PIPE)/6_final.odb $(FLOW_COMMON) flow/abstract.tcl $(call func_sdc,lpm_pipe),$(VIEW_SDC_DROP))

$(VIEW_FILES) &: $(PIPE)/views.inputs
	$(call views,lpm_pipe,)
endif

# the routed top's pin and outline definition and timing views for the chip, each corner in a session of its own
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/lpm_top.lef $(TOP_VIEWS)/lpm_top_slow.lib $(TOP_VIEWS)/lpm_top_typical.lib \
	$(TOP_VIEWS)/lpm_top_fast.lib

$(TOP)/views.inputs: FORCE $(TOP)/6_final.odb $(VIEW_FILES)
	$(call inputs,$(TOP)/6_final.odb $(FLOW_COMMON) flow/abstract.tcl $(call func_sdc,lpm_top) $(VIEW_FILES),$(VIEW_SDC_DROP))

$(TOP_VIEW_FILES) &: $(TOP)/views.inputs
	$(call views,lpm_top,$(call level_env,lpm_top))

# Functional ECO on the final partition's routed database (FINAL): the changed RTL synthesized alone, the patch
# onto spares, and the final top's own layout timed with the new views. The stage takes the final revision's
# databases as they are and never rebuilds them. ECO names the change: its patches are eco/ECO_*, its build
# build/ECO; eco1 is the member-select rehearsal.
ECO ?= eco1
ECO_PIPE := $(BUILD)/$(ECO)/lpm_pipe
ECO_TOP := $(BUILD)/$(ECO)/lpm_top
ECO_VIEW_FILES := $(addprefix $(ECO_PIPE)/views/,lpm_pipe.lef lpm_pipe_slow.lib lpm_pipe_typical.lib lpm_pipe_fast.lib)
ECO_PATCH := eco/$(ECO)_patch.tcl

$(ECO_PIPE)/6_final.inputs: FORCE
	$(call inputs,$(ECO_PIPE)/1_synth.v $(FINAL)/lpm_pipe/6_final.odb $(FINAL)/lpm_pipe/6_final.def \
		$(FINAL)/lpm_pipe/6_final.spef $(FLOW_COMMON) \
		flow/eco_change.tcl flow/lpm_pipe/eco_change.tcl $(ECO_PATCH) $(call func_sdc,lpm_pipe),)

$(ECO_PIPE)/6_final.odb: $(ECO_PIPE)/6_final.inputs
	$(call layout,$(ECO)/lpm_pipe,flow/lpm_pipe/eco_change.tcl,6_final,CORNERS="$(CORNERS)" \
		START=$(OUT)/final/lpm_pipe/6_final.odb START_SPEF=$(OUT)/final/lpm_pipe/6_final.spef \
		PATCH=$(ROOT)/$(ECO_PATCH) SYNTH_NETLIST=$(OUT)/$(ECO)/lpm_pipe/1_synth.v)
	grep -E '^eco:' $(ECO_PIPE)/logs/6_final.log

$(ECO_PIPE)/6_final.gds: $(ECO_PIPE)/6_final.odb flow/gds.py
	$(call stream,$(ECO_PIPE),,)

$(ECO_PIPE)/views.inputs: FORCE $(ECO_PIPE)/6_final.odb
	$(call inputs,$(ECO_PIPE)/6_final.odb $(FLOW_COMMON) flow/abstract.tcl $(call func_sdc,lpm_pipe),$(VIEW_SDC_DROP))

$(ECO_VIEW_FILES) &: $(ECO_PIPE)/views.inputs
	$(call views,$(ECO)/lpm_pipe,)

$(ECO_TOP)/6_final.inputs: FORCE $(ECO_VIEW_FILES)
	$(call inputs,$(FINAL)/lpm_top/6_final.odb $(FINAL)/lpm_top/6_final.spef $(FLOW_COMMON) flow/eco_top.tcl \
		$(call func_sdc,lpm_top) $(ECO_VIEW_FILES),)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.inputs
	$(call layout,$(ECO)/lpm_top,flow/eco_top.tcl,6_final,CORNERS="$(CORNERS)" PARTITION_VIEWS=$(OUT)/$(ECO)/lpm_pipe/views \
		START=$(OUT)/final/lpm_top/6_final.odb START_SPEF=$(OUT)/final/lpm_top/6_final.spef)
	cp $(FINAL)/lpm_top/6_final.spef $(ECO_TOP)/6_final.spef
	grep -E '^eco:' $(ECO_TOP)/logs/6_final.log

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_PIPE)/6_final.gds flow/gds.py
	$(call stream,$(ECO_TOP),$(OUT)/$(ECO)/lpm_pipe/views/lpm_pipe.lef,$(OUT)/$(ECO)/lpm_pipe/6_final.gds)

# pictures of the placed and final levels
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	$(call level_env,$(patsubst %/,%,$(dir $*))) \
	$(DRAW) flow/picture.tcl > $(dir $(BUILD)/$*)logs/$(notdir $*)_picture.log 2>&1
	test -s $@

# continuous integration: the partition through placement and its spares, then its netlist against the RTL
ci-flow: $(PIPE)/3_place.odb $(PIPE)/3_place.checked $(PIPE)/3_place.png $(PIPE)/3_spares.odb

ci-equiv: ci-flow
	tools/equiv.sh $(PIPE) lpm_pipe $(PIPE_RTL)
