# equivalence of the routed netlist with the RTL

FLOW_BUILD ?= build/tdmap
EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_STAGE ?= final
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_ENV = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	SYNTH_TOOL=$(SYNTH_TOOL) LAYOUT_TOOL=$(LAYOUT_TOOL) EQUIV_TOOL=$(EQUIV_TOOL)

# The database of EQUIV_STAGE is not a prerequisite, so that the check never starts a
# flow stage. A missing database fails the check.
equivalence:
	$(EQUIV_ENV) bash tools/equiv.sh $(FLOW_BUILD) $(EQUIV_BUILD)/routed

# the same check on a copy with one gate changed must find a difference
equivalence-bad:
	$(EQUIV_ENV) bash tools/equiv.sh $(FLOW_BUILD) $(EQUIV_BUILD)/bad bad

.PHONY: equivalence equivalence-bad
