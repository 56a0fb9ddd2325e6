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
DRAW := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; openroad -version; eqcheck --version)

PIPE_RTL := rtl/lib/lpm_pkg.sv $(filter-out rtl/lib/lpm_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
	$(sort $(wildcard rtl/pipe/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/pipe/*.sv)))
TOP_RTL := $(PIPE_RTL) $(sort $(wildcard rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
SIGNOFF_SDC := /opt/signoff/sdc.tcl
FLOW_COMMON := flow/lib.tcl
PLACE_COMMON := $(FLOW_COMMON) flow/place.tcl flow/stitch.tcl flow/check.tcl

# $(call inputs,FILES,WORDS): $@ holds the hash of FILES and WORDS and is rewritten only when that changes
define inputs
	@mkdir -p $(@D) $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# $(call layout,LEVEL,SCRIPT,LOG,VARIABLES)
define layout
	(cd $(BUILD)/$(1) && FLOW_DIR=$(ROOT)/flow RESULTS=$(OUT)/$(1) \
	REPORTS=$(OUT)/$(1)/reports CONSTRAINTS=$(ROOT)/constraints/$(1) $(4) \
	$(LAYOUT) $(ROOT)/$(2) > logs/$(3).log 2>&1) || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: FORCE synth floorplan scan place views pictures ci-flow ci-equiv \
	pipe-synth pipe-floorplan pipe-scan pipe-place top-synth top-floorplan top-scan top-place
FORCE:

# the input hashes and stage results are kept, though later stages are all that make is asked for
.SECONDARY:

synth: pipe-synth top-synth
floorplan: pipe-floorplan top-floorplan
scan: pipe-scan top-scan
place: pipe-place top-place
views: $(PIPE)/views/lpm_pipe.lef
pictures: $(PIPE)/3_place.png $(TOP)/3_place.png

pipe-synth: $(PIPE)/1_synth.v
pipe-floorplan: $(PIPE)/2_1_floorplan.odb
pipe-scan: $(PIPE)/2_2_scan.odb
pipe-place: $(PIPE)/3_place.odb $(PIPE)/3_place.checked
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan: $(TOP)/2_2_scan.odb
top-place: $(TOP)/3_place.odb $(TOP)/3_place.checked

# synthesis
$(BUILD)/%/1_synth.inputs: FORCE
	$(call inputs,$(if $(filter lpm_top,$*),$(TOP_RTL),$(PIPE_RTL)) tools/synth.tcl constraints/$*/func.sdc $(SIGNOFF_SDC),$*)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	rm -rf $(BUILD)/$*/1_synth.stages
	$(SYNTH) tools/synth.tcl $* $(BUILD)/$* constraints/$*/func.sdc \
		$(if $(filter lpm_top,$*),$(TOP_RTL),$(PIPE_RTL)) > $(BUILD)/$*/logs/1_synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$*/logs/1_synth.log
	cat $(BUILD)/$*/reports/1_synth.counts.rpt

# floorplan; the partition's width follows from the standard-cell area of its first synthesis
$(PIPE)/2_1_floorplan.inputs: FORCE
	$(call inputs,$(PIPE)/1_synth.v $(FLOW_COMMON) flow/pin_order.tcl flow/lpm_pipe/floorplan.tcl constraints/lpm_pipe/func.sdc,)

$(TOP)/2_1_floorplan.inputs: FORCE $(PIPE)/views/lpm_pipe.lef
	$(call inputs,$(TOP)/1_synth.v $(FLOW_COMMON) flow/pin_order.tcl flow/lpm_top/floorplan.tcl constraints/lpm_top/func.sdc $(PIPE)/views/lpm_pipe.lef $(PIPE)/views/lpm_pipe_slow.lib,)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/2_1_floorplan.inputs $(BUILD)/%/1_synth.v
	$(call layout,$*,flow/$*/floorplan.tcl,2_1_floorplan,$(if $(filter lpm_top,$*),PARTITION_VIEWS=$(OUT)/lpm_pipe/views))

# scan flip-flops
$(BUILD)/%/2_2_scan.inputs: FORCE
	$(call inputs,$(BUILD)/$*/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl,)

$(BUILD)/%/2_2_scan.odb: $(BUILD)/%/2_2_scan.inputs $(BUILD)/%/2_1_floorplan.odb
	$(call layout,$*,flow/scan.tcl,2_2_scan,$(if $(filter lpm_top,$*),PARTITION_VIEWS=$(OUT)/lpm_pipe/views))

# placement
$(BUILD)/%/3_place.inputs: FORCE
	$(call inputs,$(BUILD)/$*/2_2_scan.odb $(PLACE_COMMON) flow/$*/place.tcl constraints/$*/func.sdc \
		$(if $(filter lpm_top,$*),$(PIPE)/views/lpm_pipe_slow.lib),)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs $(BUILD)/%/2_2_scan.odb
	$(call layout,$*,flow/$*/place.tcl,3_place,$(if $(filter lpm_top,$*),PARTITION_VIEWS=$(OUT)/lpm_pipe/views))
	cat $(BUILD)/$*/reports/3_place.slack.rpt

# unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, SLVT share
$(BUILD)/%/3_place.checked: $(BUILD)/%/3_place.odb tools/check_flow.sh
	tools/check_flow.sh $(BUILD)/$*
	touch $@

# the placed partition's abstract for the top, each corner in a session of its own
$(PIPE)/views.inputs: FORCE
	$(call inputs,$(PIPE)/3_place.odb $(FLOW_COMMON) flow/abstract.tcl constraints/lpm_pipe/func.sdc,)

$(PIPE)/views/lpm_pipe.lef $(PIPE)/views/lpm_pipe_slow.lib &: $(PIPE)/views.inputs $(PIPE)/3_place.odb
	mkdir -p $(PIPE)/views
	grep -v set_driving_cell constraints/lpm_pipe/func.sdc > $(PIPE)/views/func_view.sdc
	for corner in fast typical slow; do \
		$(call layout,lpm_pipe,flow/abstract.tcl,views_$$corner,CORNER=$$corner VIEWS=$(OUT)/lpm_pipe/views VIEW_SDC=$(OUT)/lpm_pipe/views/func_view.sdc); \
	done

# pictures of the placed levels
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*/3_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	$(if $(filter lpm_top,$*),PARTITION_VIEWS=$(OUT)/lpm_pipe/views) \
	$(DRAW) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	test -s $@

# continuous integration: the partition through placement, then its netlist against the RTL
ci-flow: $(PIPE)/3_place.odb $(PIPE)/3_place.checked $(PIPE)/3_place.png

ci-equiv: ci-flow
	tools/equiv.sh $(PIPE) lpm_pipe $(PIPE_RTL)
