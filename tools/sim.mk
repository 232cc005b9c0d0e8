# simulator runs: the four-state reset check and the bench in four states

SIM_TOOL := poppy
SIM_THREADS ?= 3
SIM_BUILD ?= build/sim
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MACROS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v
SIM_LIBRARY := -nospecify \
	-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	-v $(SIM_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM = $(SIM_TOOL) sim $(SIM_LIBRARY) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# no control output unknown after the resets at their minimum length
xcheck:
	@mkdir -p $(SIM_BUILD)
	$(SIM) $(SIM_MACROS) $(SIM_RTL) tb/tdmap_xcheck_tb.sv --top tdmap_xcheck_tb > $(SIM_BUILD)/xcheck.log 2>&1 \
		|| { grep -v warning $(SIM_BUILD)/xcheck.log | tail -20; exit 1; }
	@grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck.log || { tail -20 $(SIM_BUILD)/xcheck.log; exit 1; }
	@grep "XCHECK" $(SIM_BUILD)/xcheck.log

# the same check without any reset must find unknown outputs
xcheck-unreset:
	@mkdir -p $(SIM_BUILD)
	@if $(SIM) $(SIM_MACROS) $(SIM_RTL) tb/tdmap_xcheck_tb.sv --top tdmap_xcheck_tb +reset_edges=0 \
		> $(SIM_BUILD)/xcheck_unreset.log 2>&1; then \
		echo "the check found nothing unknown without a reset"; exit 1; fi
	@grep -q "XCHECK FAIL" $(SIM_BUILD)/xcheck_unreset.log || { tail -20 $(SIM_BUILD)/xcheck_unreset.log; exit 1; }
	@grep "XCHECK FAIL" $(SIM_BUILD)/xcheck_unreset.log

# one bench run in four states: make bench-sim TEST=stalls SEED=1
TEST ?= workload
SEED ?= 1
bench-sim:
	@mkdir -p $(SIM_BUILD)
	$(SIM) $(SIM_MACROS) $(SIM_RTL) tb/tdmap_tb.sv --top tdmap_tb +test=$(TEST) +seed=$(SEED) +period_ns=0.694 \
		> $(SIM_BUILD)/bench_$(TEST)_$(SEED).log 2>&1 || { grep -v warning $(SIM_BUILD)/bench_$(TEST)_$(SEED).log | tail -20; exit 1; }
	@tail -1 $(SIM_BUILD)/bench_$(TEST)_$(SEED).log | grep -q "^BENCH PASS" \
		|| { grep "BENCH" $(SIM_BUILD)/bench_$(TEST)_$(SEED).log | tail -20; exit 1; }
	@echo "$(TEST) seed $(SEED): BENCH PASS"

# one bench run from a random two-state start of the block: make bench-start TEST=poweron SEED=2 START=3
START ?= 1
bench-start:
	@mkdir -p $(SIM_BUILD)
	$(SIM) --two-state=random:$(START) --two-state-module tdmap $(SIM_MACROS) $(SIM_RTL) tb/tdmap_tb.sv \
		--top tdmap_tb +test=$(TEST) +seed=$(SEED) +period_ns=0.694 > $(SIM_BUILD)/start_$(TEST)_$(SEED)_$(START).log 2>&1 \
		|| { grep -v warning $(SIM_BUILD)/start_$(TEST)_$(SEED)_$(START).log | tail -20; exit 1; }
	@tail -1 $(SIM_BUILD)/start_$(TEST)_$(SEED)_$(START).log | grep -q "^BENCH PASS" \
		|| { grep "BENCH" $(SIM_BUILD)/start_$(TEST)_$(SEED)_$(START).log | tail -20; exit 1; }
	@echo "$(TEST) seed $(SEED) from start $(START): BENCH PASS"

# the reset runs from four random starts each
bench-starts:
	@for start in 1 2 3 4; do \
		$(MAKE) -s -f tools/sim.mk bench-start TEST=poweron SEED=1 START=$$start || exit 1; \
		$(MAKE) -s -f tools/sim.mk bench-start TEST=poweron SEED=2 START=$$start || exit 1; \
		$(MAKE) -s -f tools/sim.mk bench-start TEST=resets SEED=1 START=$$start || exit 1; \
	done

.PHONY: xcheck xcheck-unreset bench-sim bench-start bench-starts

# one bench run at another lane count, on a patched copy:
# make -f tools/sim.mk bench-lanes SOURCE=build/tdmap/rev3/src LANES=2 TEST=cfgchange
# The log's last line can be a simulator warning, so the last BENCH line is judged.
LANES ?= 2
SOURCE ?= .
LANES_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE)/design.json"))["files"]))')
LANES_LOG = $(SIM_BUILD)/lanes$(LANES)_$(TEST)_$(SEED).log
bench-lanes:
	@mkdir -p $(SIM_BUILD)
	@test -f $(SOURCE)/design.json || { echo "$(SOURCE)/design.json does not exist"; exit 1; }
	$(SIM) +define+TB_TONE_LANES=$(LANES) $(SIM_MACROS) $(LANES_RTL) $(SOURCE)/tb/tdmap_tb.sv --top tdmap_tb \
		+test=$(TEST) +seed=$(SEED) +period_ns=0.694 > $(LANES_LOG) 2>&1 || { grep -v warning $(LANES_LOG) | tail -20; exit 1; }
	@grep "^BENCH" $(LANES_LOG) | tail -1 | grep -q "^BENCH PASS" || { grep "BENCH" $(LANES_LOG) | tail -20; exit 1; }
	@echo "$(TEST) at $(LANES) lanes: BENCH PASS"

# the runs with the paced detector and the early STATUS read at one lane count
bench-paced:
	@failed=0; for test in cfgchange protocol regs; do \
		$(MAKE) -s -f tools/sim.mk bench-lanes LANES=$(LANES) SOURCE=$(SOURCE) TEST=$$test || failed=1; \
	done; exit $$failed

.PHONY: bench-lanes bench-paced
