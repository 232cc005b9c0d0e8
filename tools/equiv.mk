# equivalence of the synthesized or laid-out netlist with the RTL

FLOW_BUILD ?= build/tdmap
EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_STAGE ?= final
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_ENV = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_SDC=$(FUNC_SDC) SYNTH_TOOL=$(SYNTH_TOOL) LAYOUT_TOOL=$(LAYOUT_TOOL) EQUIV_TOOL=$(EQUIV_TOOL)

# The netlist or database of EQUIV_STAGE (synth, or a layout stage) is not a
# prerequisite, so that the check never starts a flow stage. A missing input
# fails the check.
equivalence:
	$(EQUIV_ENV) bash tools/equiv.sh $(FLOW_BUILD) $(EQUIV_BUILD)/$(EQUIV_STAGE)

# the same check on a copy with one gate changed must find a difference
equivalence-bad:
	$(EQUIV_ENV) bash tools/equiv.sh $(FLOW_BUILD) $(EQUIV_BUILD)/$(EQUIV_STAGE)-bad bad

.PHONY: equivalence equivalence-bad
