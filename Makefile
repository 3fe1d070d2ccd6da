DESIGN := rrc
BUILD ?= build/$(DESIGN)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# sources in design.json order, else the package first and every other file
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/rrc_pkg.sv $(filter-out rtl/rrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FUNC := constraints/func.sdc

FLOW_COMMON := flow/common.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place model bench eqcheck picture check-floorplan early ci clean FORCE

all: place

include tools/tools.mk

# a stage is redone when the content of its inputs changes, not their dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a layout stage: $(1) stage, $(2) more environment
define layout
	@echo "$(1): $(BUILD)/$(1)/log.txt"
	@SDC_FILES="$(SDC_FUNC)" OUT_DIR=$(BUILD)/$(1) $(2) $(PNR) flow/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/log.txt; exit 1)
endef

synth: $(BUILD)/synth/rrc.v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS) FORCE
	$(stamp)

floorplan: $(BUILD)/floorplan/rrc.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/rrc.v $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/floorplan/rrc.odb: $(BUILD)/floorplan/inputs.sha
	$(call layout,floorplan,NETLIST=$(BUILD)/synth/rrc.v)

place: $(BUILD)/place/rrc.odb

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/rrc.odb $(SDC_FUNC) $(PLACE_SCRIPTS) $(PLACE_HOOKS) FORCE
	$(stamp)

$(BUILD)/place/rrc.odb: $(BUILD)/place/inputs.sha
	$(call layout,place,IN_DIR=$(BUILD)/floorplan)

eqcheck: $(BUILD)/eqcheck/passed

check-floorplan: $(BUILD)/place/rrc.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/rrc.def --placed $(BUILD)/place/rrc.def

early: $(BUILD)/place/rrc.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/rrc.def -j $(THREADS)

# picture of the latest layout stage
LAYOUT_DEF = $(lastword $(wildcard $(BUILD)/floorplan/rrc.def $(BUILD)/place/rrc.def))
PICTURE ?= doc/layout.png

picture:
	@test -n "$(LAYOUT_DEF)" || (echo "picture: no layout yet, run make floorplan"; exit 1)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_DEF) IMAGE_FILE=$(PICTURE) IMAGE_WIDTH=600 \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture.log; exit 1)

model:
	bash model/run_models.sh

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)
