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
# func.sdc sources the shared part, so a stage that reads it depends on both
SDC_READ := $(SDC_FUNC) constraints/common.sdc

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SETTINGS_OVERRIDE)
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
SDC_SHIFT := constraints/shift.sdc
SDC_DEPS := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc
CTS_SCRIPTS := $(FLOW_COMMON) flow/cts.tcl
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/route.tcl
ECO_SCRIPTS := $(FLOW_COMMON) flow/eco.tcl
FINISH_SCRIPTS := $(FLOW_COMMON) flow/finish.tcl
VIEW_SCRIPTS := $(FLOW_COMMON) flow/views.tcl

# kit views for the gds merge
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
# the kit's srams have no layout and stay lef abstracts
GDS_ALLOW_EMPTY := fakeram.*

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco finish gds views targets signoff model bench equiv picture fourstate scan-shift \
  idle-power check-floorplan early ci clean eco-change eco-signoff FORCE

all: place

include tools/tools.mk

# a stage is redone when the content of its inputs changes, not their dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a layout stage: $(1) stage, $(2) more environment, $(3) script if not the stage's name
define layout
	@echo "$(1): $(BUILD)/$(1)/log.txt"
	@SDC_FILES="$(SDC_FUNC)" OUT_DIR=$(BUILD)/$(1) $(2) $(PNR) flow/$(or $(3),$(1)).tcl > $(BUILD)/$(1)/log.txt 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/log.txt; exit 1)
endef

synth: $(BUILD)/synth/rrc.v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_READ) $(SYNTH_INPUTS) FORCE
	$(stamp)

floorplan: $(BUILD)/floorplan/rrc.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/rrc.v $(SDC_READ) $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/floorplan/rrc.odb: $(BUILD)/floorplan/inputs.sha
	$(call layout,floorplan,NETLIST=$(BUILD)/synth/rrc.v)

place: $(BUILD)/place/rrc.odb

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/rrc.odb $(SDC_READ) $(PLACE_SCRIPTS) $(PLACE_HOOKS) FORCE
	$(stamp)

$(BUILD)/place/rrc.odb: $(BUILD)/place/inputs.sha
	$(call layout,place,IN_DIR=$(BUILD)/floorplan)

cts: $(BUILD)/cts/rrc.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/rrc.odb $(SDC_DEPS) $(CTS_SCRIPTS) $(CTS_HOOKS) FORCE
	$(stamp)

$(BUILD)/cts/rrc.odb: $(BUILD)/cts/inputs.sha
	$(call layout,cts,IN_DIR=$(BUILD)/place SHIFT_SDC_FILES=$(SDC_SHIFT))

route: $(BUILD)/route/rrc.odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/rrc.odb $(SDC_DEPS) $(ROUTE_SCRIPTS) $(ROUTE_HOOKS) FORCE
	$(stamp)

$(BUILD)/route/rrc.odb: $(BUILD)/route/inputs.sha
	$(call layout,route,IN_DIR=$(BUILD)/cts SHIFT_SDC_FILES=$(SDC_SHIFT))

# residual violations of the routed database, with figures before and after at each corner in a session of its own
eco: $(BUILD)/eco/rrc.odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/rrc.odb $(SDC_DEPS) $(ECO_SCRIPTS) $(ECO_HOOKS) FORCE
	$(stamp)

define eco_figures
	@for corner in slow fast; do \
	  ECO_STEP=figures ECO_WHEN=$(1) CORNER=$$corner IN_DIR=$(2) OUT_DIR=$(BUILD)/eco SDC_FILES="$(SDC_FUNC)" \
	    SHIFT_SDC_FILES=$(SDC_SHIFT) $(PNR) flow/eco.tcl > $(BUILD)/eco/log_$(1)_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/eco/log_$(1)_$$corner.txt; exit 1; }; \
	done
endef

$(BUILD)/eco/rrc.odb: $(BUILD)/eco/inputs.sha
	@rm -f $(BUILD)/eco/*.rpt
	$(call eco_figures,before,$(BUILD)/route)
	$(call layout,eco,IN_DIR=$(BUILD)/route SHIFT_SDC_FILES=$(SDC_SHIFT))
	$(call eco_figures,after,$(BUILD)/eco)
	@grep -h "^eco:" $(BUILD)/eco/log.txt $(BUILD)/eco/log_after_*.txt
	@cat $(BUILD)/eco/figures.rpt

finish: $(BUILD)/final/rrc.odb

$(BUILD)/final/inputs.sha: $(BUILD)/eco/rrc.odb $(SDC_DEPS) $(FINISH_SCRIPTS) $(FINISH_HOOKS) FORCE
	$(stamp)

$(BUILD)/final/rrc.odb: $(BUILD)/final/inputs.sha
	$(call layout,final,IN_DIR=$(BUILD)/eco SHIFT_SDC_FILES=$(SDC_SHIFT),finish)

gds: $(BUILD)/final/rrc.gds

$(BUILD)/final/gds.sha: $(BUILD)/final/rrc.odb flow/merge_gds.py $(KIT_LEFS) $(KIT_GDS) $(KIT_LYT) FORCE
	$(stamp)

$(BUILD)/final/rrc.gds: $(BUILD)/final/gds.sha
	@echo "gds: $(BUILD)/final/gds.log"
	@klayout -zz -rd def=$(BUILD)/final/rrc.def -rd tech=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	  -rd empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/merge_gds.py > $(BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final/gds.log; exit 1)
	@tail -1 $(BUILD)/final/gds.log

# hand-off views: lef, liberty for each corner in a session of its own, sdc for each mode, the netlist
# with and without fill, decap and taps, and the final stage's gds and spef
VIEW_SESSIONS := $(addprefix $(BUILD)/views/,rrc.lef rrc_slow.lib rrc_typical.lib rrc_fast.lib rrc_func.sdc rrc_shift.sdc \
  rrc.v rrc_physical.v)
VIEW_CORNERS := slow typical fast
VIEW_LINKS := $(BUILD)/views/rrc.gds $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/rrc_$(corner).spef)

views: $(VIEW_SESSIONS) $(VIEW_LINKS)

$(BUILD)/views/inputs.sha: $(BUILD)/final/rrc.odb $(SDC_DEPS) $(VIEW_SCRIPTS) FORCE
	$(stamp)

view_of = $(if $(filter %.lef,$(1)),lef,$(if $(filter %/rrc.v,$(1)),netlist,$(patsubst rrc_%,%,$(basename $(notdir $(1))))))

$(VIEW_SESSIONS): $(BUILD)/views/inputs.sha
	@echo "views: $(BUILD)/views/log_$(call view_of,$@).txt"
	@VIEW=$(call view_of,$@) SDC_FILES="$(if $(filter %shift.sdc,$@),$(SDC_SHIFT),$(SDC_FUNC))" \
	  IN_DIR=$(BUILD)/final OUT_DIR=$(BUILD)/views $(PNR) flow/views.tcl > $(BUILD)/views/log_$(call view_of,$@).txt 2>&1 \
	  || (tail -30 $(BUILD)/views/log_$(call view_of,$@).txt; exit 1)
	@test -s $@ || (echo "views: $@ was not written"; exit 1)

# the gds and the spef are the final stage's own files, linked rather than copied
$(BUILD)/views/rrc.gds: $(BUILD)/final/rrc.gds
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp $< $@

$(BUILD)/views/rrc_%.spef: $(BUILD)/final/rrc.odb
	@mkdir -p $(@D)
	@test -s $(BUILD)/final/rrc_$*.spef || (echo "views: no $(BUILD)/final/rrc_$*.spef"; exit 1)
	@ln -f $(BUILD)/final/rrc_$*.spef $@ 2>/dev/null || cp $(BUILD)/final/rrc_$*.spef $@

# the views read back: the liberty models and the lef in a session a corner against the port budgets,
# beside the routed database's own timing; the netlist, spef and sdc views against the routed database;
# the lef routed to from a chip of the block alone; and the gds
VIEWS_CHECK ?= $(BUILD)/views_check
VIEWS_CHECK_LIBS ?= $(BUILD)/views

.PHONY: views-check
views-check: views
	@mkdir -p $(VIEWS_CHECK)
	@for corner in $(VIEW_CORNERS); do for side in model block routed netlist; do \
	  echo "views-check: $$side $$corner"; \
	  SIDE=$$side CORNER=$$corner VIEW_DIR=$(BUILD)/views LIB_FILE=$(VIEWS_CHECK_LIBS)/rrc_$$corner.lib IN_DIR=$(BUILD)/final \
	    OUT_FILE=$(VIEWS_CHECK)/$${side}_$$corner.tsv $(PNR) scripts/read_views.tcl > $(VIEWS_CHECK)/log_$${side}_$$corner.txt 2>&1 \
	    || { tail -20 $(VIEWS_CHECK)/log_$${side}_$$corner.txt; exit 1; }; \
	done; done
	@echo "views-check: abstract"
	@SIDE=abstract CORNER=slow VIEW_DIR=$(BUILD)/views LIB_FILE=$(VIEWS_CHECK_LIBS)/rrc_slow.lib \
	  OUT_FILE=$(VIEWS_CHECK)/abstract.tsv $(PNR) scripts/read_views.tcl > $(VIEWS_CHECK)/log_abstract.txt 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/log_abstract.txt; exit 1; }
	python3 scripts/compare_views.py --dir $(VIEWS_CHECK) --corners "$(VIEW_CORNERS)" --views $(BUILD)/views \
	  --libs $(VIEWS_CHECK_LIBS) --out $(VIEWS_CHECK)/comparison.txt

# endpoints that each exception of each mode covers on the routed database, with the reason above it
.PHONY: exceptions
exceptions: $(BUILD)/final/rrc.odb
	@mkdir -p $(BUILD)/exceptions
	@for mode in func shift; do \
	  MODE=$$mode SDC_FILE=constraints/$$mode.sdc IN_DIR=$(BUILD)/final OUT_FILE=$(BUILD)/exceptions/$$mode.tsv \
	    $(PNR) scripts/count_exceptions.tcl > $(BUILD)/exceptions/log_$$mode.txt 2>&1 \
	    || { tail -20 $(BUILD)/exceptions/log_$$mode.txt; exit 1; }; \
	done
	@awk -F'\t' '{ count[$$1] += 1; if ($$5 !~ /^set_case_analysis/) endpoints[$$1] += $$3 } \
	  END { for (mode in count) printf "exceptions: %s, %d constraints, %d path endpoints\n", mode, count[mode], endpoints[mode] }' \
	  $(BUILD)/exceptions/func.tsv $(BUILD)/exceptions/shift.tsv

# setup and hold of the paths from one port to another, and of every path to the second, in each
# mode at the slow and fast corners. The arc must be timed in the functional mode.
ARC_FROM ?=
ARC_TO ?=

.PHONY: port-arcs
port-arcs: $(BUILD)/final/rrc.odb
	@test -n "$(ARC_FROM)" && test -n "$(ARC_TO)" || (echo "port-arcs: give ARC_FROM=PORT ARC_TO=PORT"; exit 1)
	@mkdir -p $(BUILD)/port_arcs
	@rm -f $(BUILD)/port_arcs/*.tsv
	@for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$$mode.sdc FROM=$(ARC_FROM) TO=$(ARC_TO) IN_DIR=$(BUILD)/final \
	    OUT_FILE=$(BUILD)/port_arcs/$${mode}_$$corner.tsv $(PNR) scripts/port_arcs.tcl \
	    > $(BUILD)/port_arcs/log_$${mode}_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/port_arcs/log_$${mode}_$$corner.txt; exit 1; }; \
	done; done
	@cat $(BUILD)/port_arcs/*.tsv > $(BUILD)/port_arcs/arcs.tsv
	@awk -F'\t' 'BEGIN { failed = 0 } \
	  { printf "port-arcs: %-5s %-4s %-5s %-8s -> %-10s %s\n", $$1, $$2, $$3, $$4, $$5, $$6 " " $$7 } \
	  $$6 != "none" && $$6 < 0 { failed = 1 } \
	  $$1 == "func" && $$4 != "*" && $$6 == "none" { print "port-arcs: " $$4 " to " $$5 " is not timed in func"; failed = 1 } \
	  $$4 == "*" && $$6 == "none" { print "port-arcs: nothing timed to " $$5 " in " $$1; failed = 1 } \
	  END { if (NR != 16) { print "port-arcs: " NR " rows, expected 16"; failed = 1 } \
	    print (failed ? "port-arcs: FAILED" : "port-arcs: passed"); exit failed }' $(BUILD)/port_arcs/arcs.tsv

# targets that sign-off does not measure, on the routed database and its parasitics
targets: $(BUILD)/final/rrc.odb
	@mkdir -p $(BUILD)/targets
	@for corner in slow fast; do \
	  DB_FILE=$(BUILD)/final/rrc.odb PARASITICS=$(BUILD)/final/rrc_$$corner.spef CORNER=$$corner SDC_FILES="$(SDC_FUNC)" \
	    OUT_FILE=$(BUILD)/targets/figures_$$corner.tsv $(PNR) scripts/layout_figures.tcl \
	    > $(BUILD)/targets/log_$$corner.txt 2>&1 || { tail -20 $(BUILD)/targets/log_$$corner.txt; exit 1; }; \
	done
	python3 scripts/check_layout_targets.py --slow $(BUILD)/targets/figures_slow.tsv --fast $(BUILD)/targets/figures_fast.tsv \
	  --spares $(BUILD)/place/spares.rpt --taken $(wildcard $(BUILD)/route/changes.rpt)

# the worst functional setup paths at SS on the routed database, with their clock paths
WORST_PATHS ?= 20
.PHONY: worst-paths
worst-paths: $(BUILD)/final/rrc.odb
	@mkdir -p $(BUILD)/worst_paths
	@ODB_FILE=$(BUILD)/final/rrc.odb SPEF_FILE=$(BUILD)/final/rrc_slow.spef SDC_FILE=$(SDC_FUNC) CORNER=slow \
	  COUNT=$(WORST_PATHS) OUT_FILE=$(BUILD)/worst_paths/paths.rpt $(PNR) scripts/worst_paths.tcl \
	  > $(BUILD)/worst_paths/log.txt 2>&1 || { tail -20 $(BUILD)/worst_paths/log.txt; exit 1; }
	python3 scripts/worst_paths.py $(BUILD)/worst_paths/paths.rpt $(WORST_PATHS) | tee $(BUILD)/worst_paths/table.md

# the whole block from a clean build, then sign-off and the project's own targets. With nothing
# pending the sign-off applies the release bars, except in a recording run.
SIGNOFF_JOBS ?= 4
# port-to-port arcs timed on the layout, FROM:TO: hresetn sets hreadyout high without a clock edge
PORT_ARCS := hresetn:hreadyout
# --record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(BUILD) $(BUILD)-eco
	$(MAKE) gds views
	status=0; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) release= ;; \
	  *) release=$$(grep -qv '^[[:space:]]*\(#\|$$\)' signoff/pending 2>/dev/null || echo --release) ;; esac; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$release || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	for arc in $(PORT_ARCS); do $(MAKE) port-arcs ARC_FROM=$${arc%%:*} ARC_TO=$${arc##*:} || status=1; done; \
	for eco in $(ECOS); do $(MAKE) eco-signoff ECO=$$eco || status=1; done; \
	exit $$status

# a change asked for as an ECO: eco/NAME/*.patch applied to a copy of the checkout, eco/NAME/eco.tcl run there on
# the frozen routed database, and the copy's own eco stage, finish, gds and views after it
ECOS := $(notdir $(patsubst %/,%,$(wildcard eco/*/)))
ECO_COPY = $(BUILD)-eco/$(ECO)
ECO_MAKE = $(MAKE) -C $(ECO_COPY) BUILD=build/rrc THREADS=$(THREADS) -o build/rrc/route/rrc.odb

eco-change: $(BUILD)/final/rrc.odb
	@test -n "$(ECO)" && test -f eco/$(ECO)/eco.tcl || (echo "eco-change: give ECO=NAME, with eco/NAME/eco.tcl"; exit 1)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/build/rrc/frozen $(ECO_COPY)/build/rrc/route $(ECO_COPY)/build/rrc/place
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO_COPY)
	@for patch in $(sort $(wildcard eco/$(ECO)/*.patch)); do \
	  echo "patch $$patch"; patch -p1 -d $(ECO_COPY) < $$patch || exit 1; \
	done
	cp $(addprefix $(BUILD)/final/,rrc.odb rrc.def rrc.v rrc.spef) $(ECO_COPY)/build/rrc/frozen/
	cp $(BUILD)/place/scan_chains.rpt $(BUILD)/place/spares.rpt $(ECO_COPY)/build/rrc/place/
	$(MAKE) -C $(ECO_COPY) BUILD=build/rrc THREADS=$(THREADS) synth
	@echo "eco $(ECO): $(ECO_COPY)/build/rrc/route/log.txt"
	@cd $(ECO_COPY) && SDC_FILES="$(SDC_FUNC)" SHIFT_SDC_FILES=$(SDC_SHIFT) NETLIST=build/rrc/synth/rrc.v \
	  IN_DIR=build/rrc/frozen OUT_DIR=build/rrc/route $(PNR) eco/$(ECO)/eco.tcl > build/rrc/route/log.txt 2>&1 \
	  || (tail -30 build/rrc/route/log.txt; exit 1)
	@grep "^eco:" $(ECO_COPY)/build/rrc/route/log.txt
	@# a script that leaves only a def gets its database and parasitics in a session of their own
	@cd $(ECO_COPY) && if [ ! -f build/rrc/route/rrc.odb ]; then \
	  echo "eco $(ECO): database from the def, $(ECO_COPY)/build/rrc/route/log_load.txt"; \
	  SDC_FILES="$(SDC_FUNC)" SHIFT_SDC_FILES=$(SDC_SHIFT) IN_DIR=build/rrc/route OUT_DIR=build/rrc/route \
	  $(PNR) flow/load_def.tcl > build/rrc/route/log_load.txt 2>&1 \
	  || (tail -30 build/rrc/route/log_load.txt; exit 1); fi
	$(ECO_MAKE) gds views

# sign-off of the change against its frozen start, and the project's own checks on the copy's build.
# With nothing pending the sign-off applies the release bars, except in a recording run, which
# brings the copy's figures back to runs/signoff.csv. eco/NAME/port_arcs names ports whose arc the change adds.
PROJECT_CHECKS := targets views-check exceptions scan-shift fourstate fourstate-netlist gatesim idle-power purge-check

eco-signoff: eco-change
	status=0; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) release= ;; \
	  *) release=$$(grep -qv '^[[:space:]]*\(#\|$$\)' $(ECO_COPY)/signoff/pending 2>/dev/null || echo --release) ;; esac; \
	(cd $(ECO_COPY) && signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$release) || status=1; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) cp $(ECO_COPY)/runs/signoff.csv runs/signoff.csv;; esac; \
	for check in $(PROJECT_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	if [ -f eco/$(ECO)/port_arcs ]; then $(ECO_MAKE) port-arcs $$(cat eco/$(ECO)/port_arcs) || status=1; fi; \
	exit $$status

equiv: $(BUILD)/equiv/passed

check-floorplan: $(BUILD)/place/rrc.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/rrc.def --placed $(BUILD)/place/rrc.def

early: $(BUILD)/place/rrc.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/rrc.def -j $(THREADS)

# picture of the latest layout stage
LAYOUT_DEF = $(lastword $(wildcard $(addprefix $(BUILD)/,floorplan/rrc.def place/rrc.def cts/rrc.def route/rrc.def final/rrc.def)))
PICTURE ?= doc/layout.png

picture:
	@test -n "$(LAYOUT_DEF)" || (echo "picture: no layout yet, run make floorplan"; exit 1)
	@klayout -zz -rd def=$(LAYOUT_DEF) -rd lefs="$(KIT_LEFS)" -rd out=$(PICTURE) -rd width=600 \
	  -r scripts/layout_picture.py > $(BUILD)/picture.log 2>&1 || (grep -v Warning $(BUILD)/picture.log | tail -20; exit 1)
	@tail -1 $(BUILD)/picture.log

model:
	bash model/run_models.sh

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD) $(BUILD)-eco
