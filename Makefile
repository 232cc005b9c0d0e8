FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := all
include tools/tools.mk
-include models/model.mk
-include tools/sim.mk

export FLOW_BUILD ?= build/tdmap
STAMPS := $(FLOW_BUILD)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/tdmap_func.sdc
SHIFT_SDC := constraints/tdmap_shift.sdc
FLOW_LIBRARY := flow/settings.tcl flow/setup.tcl

.PHONY: all synth floorplan pdn place check early picture clean FORCE
all: place

# Each stage is redone when the content of its inputs changes. The stamp of a
# stage holds one hash over its inputs and its command, and is rewritten only
# when that hash changes, so dates alone never cause a rebuild.
define stage_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk design.json
$(STAMPS)/synth.sha: FORCE
	$(call stage_hash,$(SYNTH_INPUTS),$(SYNTH))

$(FLOW_BUILD)/synth/tdmap.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)/stages
	$(SYNTH) $(@D) $(FUNC_SDC) $(RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ > $(@D)/counts.txt

synth: $(FLOW_BUILD)/synth/tdmap.v

# floorplan: die, macros, pins, rows, tracks and taps
FLOORPLAN_INPUTS := $(FLOW_BUILD)/synth/tdmap.v $(FUNC_SDC) $(FLOW_LIBRARY) flow/floorplan.tcl
$(STAMPS)/floorplan.sha: FORCE
	$(call stage_hash,$(FLOORPLAN_INPUTS),$(LAYOUT))

$(FLOW_BUILD)/floorplan/tdmap.odb: $(STAMPS)/floorplan.sha $(FLOW_BUILD)/synth/tdmap.v
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(@D)/floorplan.log; exit 1; }

floorplan: $(FLOW_BUILD)/floorplan/tdmap.odb

# power grid
PDN_INPUTS := $(FLOW_BUILD)/floorplan/tdmap.def $(FLOW_LIBRARY) flow/pdn.tcl
$(STAMPS)/pdn.sha: FORCE
	$(call stage_hash,$(PDN_INPUTS),$(LAYOUT))

$(FLOW_BUILD)/pdn/tdmap.odb: $(STAMPS)/pdn.sha $(FLOW_BUILD)/floorplan/tdmap.odb
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/pdn.log flow/pdn.tcl > /dev/null || { tail -30 $(@D)/pdn.log; exit 1; }

pdn: $(FLOW_BUILD)/pdn/tdmap.odb

# placement with scan
PLACE_INPUTS := $(FLOW_BUILD)/pdn/tdmap.def $(FUNC_SDC) $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl
$(STAMPS)/place.sha: FORCE
	$(call stage_hash,$(PLACE_INPUTS),$(LAYOUT))

$(FLOW_BUILD)/place/tdmap.odb: $(STAMPS)/place.sha $(FLOW_BUILD)/pdn/tdmap.odb
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/place.log flow/place.tcl > /dev/null || { tail -30 $(@D)/place.log; exit 1; }

place: $(FLOW_BUILD)/place/tdmap.odb

# the DEF of each stage is written beside its database
$(FLOW_BUILD)/%/tdmap.def: $(FLOW_BUILD)/%/tdmap.odb ;

# checks of the placed design
check: $(FLOW_BUILD)/place/tdmap.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan/tdmap.def $(FLOW_BUILD)/place/tdmap.def $(FLOW_BUILD)/place/scan_chains.txt

early: $(FLOW_BUILD)/place/tdmap.odb
	signoff run signoff/tdmap.toml --early $(FLOW_BUILD)/place/tdmap.def --out $(FLOW_BUILD)/early

picture: $(FLOW_BUILD)/place/tdmap.odb
	PICTURE_DEF=$(FLOW_BUILD)/place/tdmap.def PICTURE_PNG=runs/tdmap_placed.png PICTURE_WIDTH=640 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl

clean:
	rm -rf $(FLOW_BUILD)
