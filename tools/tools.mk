# synthesis, layout and equivalence tools of this flow

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The layout is repeated exactly only at the thread count that it was built
# with: 8 for every released layout. Each stage's hash holds the count, so a
# build at another count redoes the stages.
THREADS ?= 8
export SYNTH_THREADS := $(THREADS)
export SYNTH_TOP := tdmap

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SYNTH_STAMP := $(SYNTH_TOOL) threads $(THREADS)
LAYOUT_STAMP := $(LAYOUT_TOOL) threads $(THREADS)
EQUIV_TOOL := eqcheck

# synth OUT_DIR SDC FILES...
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout LOG SCRIPT: one stage of the flow, in a fresh session
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log

# equivalence JOB
EQUIV = $(EQUIV_TOOL) --config

tool-versions:
	@$(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version
.PHONY: tool-versions
