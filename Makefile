FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := all
include tools/tools.mk
-include models/model.mk
-include tools/sim.mk

export FLOW_BUILD ?= build/tdmap
include tools/equiv.mk
include tools/checks.mk
STAMPS := $(FLOW_BUILD)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/tdmap_func.sdc
SHIFT_SDC := constraints/tdmap_shift.sdc
FLOW_LIBRARY := flow/settings.tcl flow/setup.tcl

.PHONY: rev1-src rev1-synth eco-rev1 rev2-src rev2-synth eco-rev2 rev3-src rev3-synth eco-rev3 all synth floorplan pdn place cts shift-hold grt route final gds views eco trim recover recover-targets trunk trunk-line route-check ir-offset ci-flow check early picture ci signoff clean FORCE
all: place

# Each stage is redone when the content of its inputs changes. The stamp of a
# stage holds one hash over its inputs and its command, and is rewritten only
# when that hash changes, so dates alone never cause a rebuild. A stamp waits
# for the stage before, so that it never hashes a DEF that is not yet written,
# and a stage needs the one before it only as an order-only prerequisite, so
# that a stage redone with the same result redoes nothing after it.
define stage_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk design.json
$(STAMPS)/synth.sha: FORCE
	$(call stage_hash,$(SYNTH_INPUTS),$(SYNTH_STAMP))

$(FLOW_BUILD)/synth/tdmap.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)/stages
	$(SYNTH) $(@D) $(FUNC_SDC) $(RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ > $(@D)/counts.txt

synth: $(FLOW_BUILD)/synth/tdmap.v

# floorplan: die, macros, pins, rows, tracks and taps
FLOORPLAN_INPUTS := $(FLOW_BUILD)/synth/tdmap.v $(FUNC_SDC) $(FLOW_LIBRARY) flow/floorplan.tcl
$(STAMPS)/floorplan.sha: FORCE $(FLOW_BUILD)/synth/tdmap.v
	$(call stage_hash,$(FLOORPLAN_INPUTS),$(LAYOUT_STAMP))

$(FLOW_BUILD)/floorplan/tdmap.odb: $(STAMPS)/floorplan.sha | $(FLOW_BUILD)/synth/tdmap.v
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(@D)/floorplan.log; exit 1; }

floorplan: $(FLOW_BUILD)/floorplan/tdmap.odb

# power grid
PDN_INPUTS := $(FLOW_BUILD)/floorplan/tdmap.def $(FLOW_LIBRARY) flow/pdn.tcl
$(STAMPS)/pdn.sha: FORCE $(FLOW_BUILD)/floorplan/tdmap.odb
	$(call stage_hash,$(PDN_INPUTS),$(LAYOUT_STAMP))

$(FLOW_BUILD)/pdn/tdmap.odb: $(STAMPS)/pdn.sha | $(FLOW_BUILD)/floorplan/tdmap.odb
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/pdn.log flow/pdn.tcl > /dev/null || { tail -30 $(@D)/pdn.log; exit 1; }

pdn: $(FLOW_BUILD)/pdn/tdmap.odb

# placement with scan
PLACE_INPUTS := $(FLOW_BUILD)/pdn/tdmap.def $(FUNC_SDC) $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl
$(STAMPS)/place.sha: FORCE $(FLOW_BUILD)/pdn/tdmap.odb
	$(call stage_hash,$(PLACE_INPUTS),$(LAYOUT_STAMP))

$(FLOW_BUILD)/place/tdmap.odb: $(STAMPS)/place.sha | $(FLOW_BUILD)/pdn/tdmap.odb
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/place.log flow/place.tcl > /dev/null || { tail -30 $(@D)/place.log; exit 1; }

place: $(FLOW_BUILD)/place/tdmap.odb

# clock tree, then timing repair at both corners and shift hold
CTS_INPUTS := $(FLOW_BUILD)/place/tdmap.def $(FUNC_SDC) $(SHIFT_SDC) constraints/tdmap_shift_flow.sdc $(FLOW_LIBRARY) flow/cts.tcl flow/scan.tcl
$(STAMPS)/cts.sha: FORCE $(FLOW_BUILD)/place/tdmap.odb
	$(call stage_hash,$(CTS_INPUTS),$(LAYOUT_STAMP))

$(FLOW_BUILD)/cts/tdmap.odb: $(STAMPS)/cts.sha | $(FLOW_BUILD)/place/tdmap.odb
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -30 $(@D)/cts.log; exit 1; }

cts: $(FLOW_BUILD)/cts/tdmap.odb

# Later stages follow one pattern: a script of the same name on the database
# of the stage before.
define layout_stage
$(1)_INPUTS := $(FLOW_BUILD)/$(2)/tdmap.def $(FUNC_SDC) $(FLOW_LIBRARY) flow/$(1).tcl $(3)
$(STAMPS)/$(1).sha: FORCE $(FLOW_BUILD)/$(2)/tdmap.odb
	$$(call stage_hash,$$($(1)_INPUTS),$(LAYOUT_STAMP))

$(FLOW_BUILD)/$(1)/tdmap.odb: $(STAMPS)/$(1).sha | $(FLOW_BUILD)/$(2)/tdmap.odb
	@mkdir -p $$(@D)
	$(LAYOUT) $$(@D)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,shift_hold,cts,$(SHIFT_SDC) constraints/tdmap_shift_flow.sdc))
$(eval $(call layout_stage,grt,shift_hold,))
$(eval $(call layout_stage,route,grt,))
$(eval $(call layout_stage,trim,route,))
$(eval $(call layout_stage,final,trim,))

shift-hold: $(FLOW_BUILD)/shift_hold/tdmap.odb
grt: $(FLOW_BUILD)/grt/tdmap.odb
route: $(FLOW_BUILD)/route/tdmap.odb
trim: $(FLOW_BUILD)/trim/tdmap.odb
final: $(FLOW_BUILD)/final/tdmap.odb

# GDS: the final DEF with the cells' layouts, merged by KLayout
GDS_CELLS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
# redone when the DEF or the merge script changes in content, not in date
.PRECIOUS: $(STAMPS)/gds_%.sha
$(STAMPS)/gds_%.sha: FORCE $(FLOW_BUILD)/%/tdmap.odb
	$(call stage_hash,$(FLOW_BUILD)/$*/tdmap.def scripts/merge_gds.py,gds merge)
$(FLOW_BUILD)/%/tdmap.gds: $(STAMPS)/gds_%.sha | $(FLOW_BUILD)/%/tdmap.odb
	klayout -zz -rd def_file=$(FLOW_BUILD)/$*/tdmap.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -r scripts/merge_gds.py > $(FLOW_BUILD)/$*/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$*/gds.log; exit 1; }

gds: $(FLOW_BUILD)/final/tdmap.gds $(FLOW_BUILD)/recover_final/tdmap.gds $(FLOW_BUILD)/eco_rev1/tdmap.gds \
	$(FLOW_BUILD)/eco_rev2/tdmap.gds $(FLOW_BUILD)/eco_rev3/tdmap.gds

# hand-off views of the last ECO's database (release 1.5), one session for
# each corner
VIEW_CORNERS := slow fast typical
VIEW_FILES := tdmap.lef tdmap.v tdmap_func.sdc tdmap_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),tdmap_$(corner).spef tdmap_$(corner).lib)
VIEW_STAGE := eco_rev3
VIEWS_INPUTS := $(FLOW_BUILD)/$(VIEW_STAGE)/tdmap.def $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/views.tcl
$(STAMPS)/views.sha: FORCE $(FLOW_BUILD)/$(VIEW_STAGE)/tdmap.odb
	$(call stage_hash,$(VIEWS_INPUTS),$(LAYOUT_STAMP))

# The timing models are written from a copy of the functional constraints
# without set_driving_cell, which would add the input driver's delay to every arc.
$(FLOW_BUILD)/views/tdmap.sha256: $(STAMPS)/views.sha | $(FLOW_BUILD)/$(VIEW_STAGE)/tdmap.odb
	rm -rf $(@D)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(@D)/model.sdc
	for corner in $(VIEW_CORNERS); do \
		VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner $(LAYOUT) $(@D)/$$corner.log flow/views.tcl > /dev/null \
			|| { tail -30 $(@D)/$$corner.log; exit 1; }; \
	done
	for view in $(VIEW_FILES); do \
		test -s $(@D)/$$view || { echo "view $(@D)/$$view is missing or empty"; exit 1; }; \
	done
	cd $(@D) && sha256sum $(VIEW_FILES) > $(@F)

views: $(FLOW_BUILD)/views/tdmap.sha256

# ECO on the routed and filled database; ECO_SPEF_DIR may name sign-off's
# parasitics (slow.spef, fast.spef)
$(eval $(call layout_stage,eco,final,))
eco: $(FLOW_BUILD)/eco/tdmap.odb

# power and area recovery on the routed, trimmed release 1.1 database:
# threshold swaps, then the shift hold table and the hold buffer recovery in
# functional timing, downsizing, the shift check, and fill
RECOVER_LIBRARY := flow/recover_procs.tcl
$(eval $(call layout_stage,recover_vt,trim,$(RECOVER_LIBRARY)))

RECOVER_INPUTS := $(FLOW_BUILD)/recover_vt/tdmap.def $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_LIBRARY) \
	$(RECOVER_LIBRARY) flow/recover_scan.tcl flow/recover.tcl
$(STAMPS)/recover.sha: FORCE $(FLOW_BUILD)/recover_vt/tdmap.odb
	$(call stage_hash,$(RECOVER_INPUTS),$(LAYOUT_STAMP))

$(FLOW_BUILD)/recover/tdmap.odb: $(STAMPS)/recover.sha | $(FLOW_BUILD)/recover_vt/tdmap.odb
	@mkdir -p $(@D)
	$(LAYOUT) $(@D)/recover_scan.log flow/recover_scan.tcl > /dev/null || { tail -30 $(@D)/recover_scan.log; exit 1; }
	$(LAYOUT) $(@D)/recover.log flow/recover.tcl > /dev/null || { tail -30 $(@D)/recover.log; exit 1; }

$(eval $(call layout_stage,recover_size,recover,$(RECOVER_LIBRARY)))
$(eval $(call layout_stage,recover_shift,recover_size,$(SHIFT_SDC)))
$(eval $(call layout_stage,recover_final,recover_shift,))
recover: $(FLOW_BUILD)/recover_final/tdmap.odb

# targets of the recovery that sign-off does not measure (runs/power-recovery.rst),
# from the power report of the recovered database
RECOVER_LEAKAGE_SS_MW := 5.0
RECOVER_HOLD_BUFFERS := 7000
TARGETS_STAGE ?= recover_final
recover-targets:
	python3 scripts/recover_targets.py build/checks/$(TARGETS_STAGE)/power_report.txt \
		--leakage-ss-mw $(RECOVER_LEAKAGE_SS_MW) --hold-buffers $(RECOVER_HOLD_BUFFERS)

# functional changes: each revision's RTL, model and bench as patches applied
# to a copy of the released sources, synthesized with the base's script and
# settings, and laid out as an ECO on the routed database of the release
# before it. Revision 1 (release 1.3) takes eco/*.patch, revision 2 (release
# 1.4) eco/rev2/*.patch on top of those, and revision 3 (release 1.5)
# eco/rev3/*.patch on top of both.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
REV2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/rev2/*.patch))
REV3_PATCHES := $(REV2_PATCHES) $(sort $(wildcard eco/rev3/*.patch))
ECO_SOURCES := $(RTL) tb/tdmap_tb.sv model/tdmap_model.py design.json scripts/eco_copy.py
ECO_LIBRARY := flow/eco_edit.tcl flow/eco_route.tcl flow/eco_shift.tcl flow/eco_fill.tcl
# The layout tool's own settings for the ECO's repair stand in tools/.
export LAYOUT_ECO_SETTINGS := tools/layout_eco.tcl

# eco_copy REVISION PATCHES: the patched copy and its synthesis
# The copy is rewritten whenever a patch changes, the bench's too, and the
# synthesis follows the content of its RTL only.
define eco_copy
$(1)_SRC := $(FLOW_BUILD)/$(1)/src
$(1)_RTL := $$(addprefix $$($(1)_SRC)/,$(RTL))
$(STAMPS)/$(1)_src.sha: FORCE
	$$(call stage_hash,$(2) $(ECO_SOURCES),patched copy)

$$($(1)_SRC)/design.json: $(STAMPS)/$(1)_src.sha
	python3 scripts/eco_copy.py --out $$($(1)_SRC) $(2)

$(1)-src: $$($(1)_SRC)/design.json

$(STAMPS)/$(1)_synth.sha: FORCE | $$($(1)_SRC)/design.json
	$$(call stage_hash,$$($(1)_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk design.json,$(SYNTH_STAMP))

$(FLOW_BUILD)/$(1)/synth/tdmap.v: $(STAMPS)/$(1)_synth.sha | $$($(1)_SRC)/design.json
	@mkdir -p $$(@D)/stages
	$(SYNTH) $$(@D) $(FUNC_SDC) $$($(1)_RTL) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	python3 scripts/count_cells.py $$@ > $$(@D)/counts.txt

$(1)-synth: $(FLOW_BUILD)/$(1)/synth/tdmap.v
endef

# eco_diff REVISION BASE_NETLIST: the registers whose input logic differs
# between the two netlists and the gates behind them
define eco_diff
$(STAMPS)/eco_$(1)_diff.sha: FORCE $(FLOW_BUILD)/$(1)/synth/tdmap.v $(2)
	$$(call stage_hash,$(FLOW_BUILD)/$(1)/synth/tdmap.v $(2) scripts/eco_diff.py,netlist difference eco_$(1))

$(FLOW_BUILD)/eco_$(1)_edit/changes.tcl: $(STAMPS)/eco_$(1)_diff.sha
	@mkdir -p $$(@D)
	python3 scripts/eco_diff.py --base $(2) --changed $(FLOW_BUILD)/$(1)/synth/tdmap.v --prefix eco_$(1) \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --out $$(@D)/changes.json > $$(@D)/changes.log \
		|| { tail -20 $$(@D)/changes.log; exit 1; }
endef

$(eval $(call eco_copy,rev1,$(ECO_PATCHES)))
$(eval $(call eco_copy,rev2,$(REV2_PATCHES)))
$(eval $(call eco_copy,rev3,$(REV3_PATCHES)))
$(eval $(call eco_diff,rev1,$(FLOW_BUILD)/synth/tdmap.v))
$(eval $(call eco_diff,rev2,$(FLOW_BUILD)/rev1/synth/tdmap.v))
$(eval $(call eco_diff,rev3,$(FLOW_BUILD)/rev2/synth/tdmap.v))

# The ECO's stages: the registers and gates of the difference added in free
# sites with every standing cell in place (edit), the touched nets routed and
# the new logic repaired (route), shift hold (shift), then fill. Revision 1
# starts at the routed release 1.2 database, revision 2 at release 1.3's and
# revision 3 at release 1.4's.
$(eval $(call layout_stage,eco_rev1_edit,recover_final,$(FLOW_BUILD)/eco_rev1_edit/changes.tcl $(FLOW_BUILD)/cts/scan_chains.txt $(ECO_LIBRARY)))
$(STAMPS)/eco_rev1_edit.sha: $(FLOW_BUILD)/eco_rev1_edit/changes.tcl
$(eval $(call layout_stage,eco_rev1_route,eco_rev1_edit,$(FLOW_BUILD)/eco_rev1_edit/changes.tcl $(LAYOUT_ECO_SETTINGS) $(ECO_LIBRARY)))
$(eval $(call layout_stage,eco_rev1_shift,eco_rev1_route,$(SHIFT_SDC) $(ECO_LIBRARY)))
$(eval $(call layout_stage,eco_rev1,eco_rev1_shift,$(ECO_LIBRARY)))
eco-rev1: $(FLOW_BUILD)/eco_rev1/tdmap.odb

$(eval $(call layout_stage,eco_rev2_edit,eco_rev1,$(FLOW_BUILD)/eco_rev2_edit/changes.tcl $(FLOW_BUILD)/eco_rev1/scan_chains.txt $(ECO_LIBRARY)))
$(STAMPS)/eco_rev2_edit.sha: $(FLOW_BUILD)/eco_rev2_edit/changes.tcl
$(eval $(call layout_stage,eco_rev2_route,eco_rev2_edit,$(FLOW_BUILD)/eco_rev2_edit/changes.tcl $(LAYOUT_ECO_SETTINGS) $(ECO_LIBRARY)))
$(eval $(call layout_stage,eco_rev2_shift,eco_rev2_route,$(SHIFT_SDC) $(ECO_LIBRARY)))
$(eval $(call layout_stage,eco_rev2,eco_rev2_shift,$(ECO_LIBRARY)))
eco-rev2: $(FLOW_BUILD)/eco_rev2/tdmap.odb

$(eval $(call layout_stage,eco_rev3_edit,eco_rev2,$(FLOW_BUILD)/eco_rev3_edit/changes.tcl $(FLOW_BUILD)/eco_rev2/scan_chains.txt $(ECO_LIBRARY)))
$(STAMPS)/eco_rev3_edit.sha: $(FLOW_BUILD)/eco_rev3_edit/changes.tcl
$(eval $(call layout_stage,eco_rev3_route,eco_rev3_edit,$(FLOW_BUILD)/eco_rev3_edit/changes.tcl $(LAYOUT_ECO_SETTINGS) $(ECO_LIBRARY)))
$(eval $(call layout_stage,eco_rev3_shift,eco_rev3_route,$(SHIFT_SDC) $(ECO_LIBRARY)))
$(eval $(call layout_stage,eco_rev3,eco_rev3_shift,$(ECO_LIBRARY)))
eco-rev3: $(FLOW_BUILD)/eco_rev3/tdmap.odb

# gate and leaf arrivals of the clock trunk; TRUNK_STAGE=cts, grt or route
TRUNK_STAGE ?= route
TRUNK_PARASITICS ?= $(if $(filter route trim final eco recover_final eco_rev1 eco_rev2 eco_rev3,$(TRUNK_STAGE)),extract,placement)
trunk: $(FLOW_BUILD)/$(TRUNK_STAGE)/tdmap.odb
	TRUNK_STAGE=$(TRUNK_STAGE) TRUNK_PARASITICS=$(TRUNK_PARASITICS) \
		$(LAYOUT) $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk.log scripts/trunk_report.tcl > /dev/null \
		|| { sed -n '/^Clock trunk/,$$p' $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk.rpt; exit 1; }
	cat $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk.rpt

# delays along the trunk's lines to each regional gate, pin by pin
trunk-line: $(FLOW_BUILD)/$(TRUNK_STAGE)/tdmap.odb
	TRUNK_STAGE=$(TRUNK_STAGE) $(LAYOUT) $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk_line.log scripts/trunk_line.tcl \
		> $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk_line.rpt || { tail -20 $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk_line.log; exit 1; }
	grep -c "^trunk cell" $(FLOW_BUILD)/$(TRUNK_STAGE)/trunk_line.rpt

# the flow's own check of a routed stage, both modes
# (an ECO's router check is that of its route stage)
ROUTE_CHECK_STAGE ?= trim
ROUTE_CHECK_DRC ?= $(FLOW_BUILD)/$(if $(filter eco_rev%,$(ROUTE_CHECK_STAGE)),$(ROUTE_CHECK_STAGE)_route,$(ROUTE_CHECK_STAGE))/drc_check.rpt
route-check: $(FLOW_BUILD)/$(ROUTE_CHECK_STAGE)/tdmap.odb
	CHECK_STAGE=$(ROUTE_CHECK_STAGE) $(LAYOUT) $(FLOW_BUILD)/$(ROUTE_CHECK_STAGE)/shift_checks.log flow/shift_checks.tcl \
		> /dev/null || { tail -30 $(FLOW_BUILD)/$(ROUTE_CHECK_STAGE)/shift_checks.log; exit 1; }
	python3 scripts/check_route.py $(FLOW_BUILD)/$(ROUTE_CHECK_STAGE) signoff/pending $(ROUTE_CHECK_DRC)

# the flow of every landing: through detailed routing and the trim of the
# tree delays, then the flow's own check of the trimmed database
ci-flow: $(FLOW_BUILD)/trim/tdmap.odb
	$(MAKE) route-check ROUTE_CHECK_STAGE=trim

# the DEF of each stage is written beside its database
$(FLOW_BUILD)/%/tdmap.def: $(FLOW_BUILD)/%/tdmap.odb ;

# checks of the placed design
check: $(FLOW_BUILD)/place/tdmap.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan/tdmap.def $(FLOW_BUILD)/place/tdmap.def $(FLOW_BUILD)/place/scan_chains.txt

early: $(FLOW_BUILD)/place/tdmap.odb
	signoff run signoff/tdmap.toml -D build=$(FLOW_BUILD) --early $(FLOW_BUILD)/place/tdmap.def --out $(FLOW_BUILD)/early

# static IR drop with every bump half an M8 strap pitch off its crossing, by
# sign-off's power and ir checks on a release's database
IR_CONFIG ?= tdmap_rev3
IR_STAGE ?= eco_rev3
IR_OUT := $(FLOW_BUILD)/ir_offset
ir-offset: $(FLOW_BUILD)/$(IR_STAGE)/tdmap.odb
	mkdir -p $(IR_OUT)
	python3 scripts/bump_sites.py --offset $(FLOW_BUILD)/$(IR_STAGE)/tdmap.def > $(IR_OUT)/sources.toml
	python3 scripts/ir_offset_config.py signoff/$(IR_CONFIG).toml signoff/tdmap.design.toml \
		$(IR_OUT)/sources.toml $(IR_OUT)/$(IR_CONFIG)_ir_offset.toml
	signoff run $(IR_OUT)/$(IR_CONFIG)_ir_offset.toml -D build=$(FLOW_BUILD) --only power,ir -j 4 --out $(IR_OUT)/run

# layout picture: macros, pins, cells by clock region and the clock trunk
PICTURE_STAGE ?= eco_rev3
PICTURE_WIDTH ?= 480
PICTURE_PNG ?= runs/tdmap_layout.png
picture: $(FLOW_BUILD)/$(PICTURE_STAGE)/tdmap.odb
	python3 scripts/layout_picture.py --width $(PICTURE_WIDTH) $(addprefix --lef ,$(GDS_LEFS)) \
		$(FLOW_BUILD)/$(PICTURE_STAGE)/tdmap.def $(PICTURE_PNG)

# every landing: function checks, the flow through routing, the floorplan and
# constraint checks, and equivalence of the routed netlist
ci:
	bash scripts/ci.sh

# the whole sign-off from this checkout: release 1.1's layout, its power
# recovery (1.2) and the functional ECOs (1.3 to 1.5), each with its trunk
# report and the project's own checks, and the recovery's targets from 1.2 on
# Every part runs, and the target fails when any of them fails.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_CONFIGS ?= tdmap tdmap_power tdmap_rev1 tdmap_rev2 tdmap_rev3
signoff: gds views
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -D build=$(FLOW_BUILD) --out $(FLOW_BUILD)/signoff_$$config $(SIGNOFF_FLAGS) || status=1; \
		stage=$$(sed -n 's|^def = "\$$build/\(.*\)/tdmap.def"|\1|p' signoff/$$config.toml); \
		test -n "$$stage" || { echo "no layout stage in signoff/$$config.toml"; status=1; continue; }; \
		$(MAKE) trunk TRUNK_STAGE=$$stage || status=1; \
		$(MAKE) project-checks CHECK_STAGE=$$stage || status=1; \
		$(MAKE) power-report CHECK_STAGE=$$stage || status=1; \
		if [ $$config != tdmap ]; then $(MAKE) recover-targets TARGETS_STAGE=$$stage || status=1; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)
