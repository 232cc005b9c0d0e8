# checks that sign-off does not make

CHECK_THREADS ?= 4
CHECK_CPUS ?= 8-11
CHECK_STAGE ?= final
CHECK_BUILD ?= build/checks/$(CHECK_STAGE)
CHECK_DEF ?= $(FLOW_BUILD)/$(CHECK_STAGE)/tdmap.def
CHECK_NETLIST ?= $(CHECK_BUILD)/tdmap.v

# Routed stages are extracted in the power session unless a SPEF is given,
# and earlier ones get estimated parasitics, which marks the figure as an estimate.
CHECK_SPEF ?= $(if $(filter route trim final recover_final eco_rev1 eco_rev2 eco_rev3,$(CHECK_STAGE)),extract,)
CHECK_CORNER ?= TT
# the chain table of the stage where it has one (an ECO that adds registers)
CHECK_CHAINS ?= $(or $(wildcard $(FLOW_BUILD)/$(CHECK_STAGE)/scan_chains.txt),$(FLOW_BUILD)/cts/scan_chains.txt)
CHECK_CUT_CHAIN ?= 7
CHECK_AFFINITY = taskset -c $(CHECK_CPUS)

# Cell models for the simulator: the platform gives RVT models only, so LVT
# and SLVT copies are made at run time by renaming the cells.
CHECK_CELLS_DIR := build/checks/cells
CHECK_CELL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CHECK_CELL_MODELS := $(foreach flavour,R L SL,$(foreach file,$(CHECK_CELL_FILES),$(CHECK_CELLS_DIR)/$(file)_$(flavour).v))
CHECK_MACROS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v
CHECK_SIM = $(CHECK_AFFINITY) poppy sim -nospecify $(addprefix -v ,$(CHECK_CELL_MODELS)) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

$(CHECK_CELL_MODELS) &: $(foreach file,$(CHECK_CELL_FILES),$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(file).v)
	@mkdir -p $(CHECK_CELLS_DIR)
	for file in $(CHECK_CELL_FILES); do for flavour in R L SL; do \
		sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$$file.v \
			> $(CHECK_CELLS_DIR)/$${file}_$$flavour.v; \
	done; done

# Netlist of a layout stage, without fill, decap and tap cells. The DEF is
# not a make prerequisite, so that a check never starts a flow stage.
check-netlist:
	@test -f $(CHECK_DEF) || { echo "$(CHECK_DEF) does not exist"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@if [ "$(CHECK_NETLIST)" = "$(CHECK_BUILD)/tdmap.v" ] && ! [ $(CHECK_NETLIST) -nt $(CHECK_DEF) ]; then \
		echo "netlist of $(CHECK_DEF)"; \
		CHECK_STEP=netlist CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) \
			$(CHECK_AFFINITY) $(LAYOUT_TOOL) -no_splash -exit -threads $(CHECK_THREADS) scripts/idle_ratio.tcl \
			> $(CHECK_BUILD)/netlist.log 2>&1 || { tail -20 $(CHECK_BUILD)/netlist.log; exit 1; }; \
	fi
	@test -f $(CHECK_NETLIST) || { echo "$(CHECK_NETLIST) does not exist"; exit 1; }

# Idle power over power with back-to-back symbols, from the workload run on
# the netlist. Registers start from random values, as in sign-off's gate
# simulation, because from all unknowns the netlist's decoder data stays
# unknown past the bench's reset check, which the RTL passes.
CHECK_POWER_SEED ?= 1

idle-ratio: check-netlist $(CHECK_CELL_MODELS)
	python3 scripts/idle_ratio.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" \
		--corner $(CHECK_CORNER) --out $(CHECK_BUILD)/idle_ratio \
		--run "$(CHECK_SIM) -initreg random:$(CHECK_POWER_SEED) $(CHECK_MACROS) $(CHECK_NETLIST) tb/tdmap_tb.sv tests/power/tdmap_power_tb.sv \
			--top tdmap_power_tb +test=workload +period_ns=0.694" \
		--window "--activity {saif} --activity-scope tdmap_power_tb.bench.dut --activity-from {from_ps} +stop_ns={to_ns}" \
		--power "$(CHECK_AFFINITY) $(LAYOUT_TOOL) -no_splash -exit -threads $(CHECK_THREADS)"

# pattern through every chain at its length
CHECK_SCAN_RUN = $(CHECK_SIM) $(CHECK_MACROS) {netlist} tests/scan/tdmap_scan_tb.sv --top tdmap_scan_tb +chains={table}

scan-shift: check-netlist $(CHECK_CELL_MODELS)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--out $(CHECK_BUILD)/scan_shift --run "$(CHECK_SCAN_RUN)"

# the same with one chain cut open must fail on that chain alone
scan-shift-cut: check-netlist $(CHECK_CELL_MODELS)
	@if python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--out $(CHECK_BUILD)/scan_shift_cut --run "$(CHECK_SCAN_RUN)" --cut $(CHECK_CUT_CHAIN) \
		> $(CHECK_BUILD)/scan_shift_cut.log 2>&1; then \
		echo "the shift passed with chain $(CHECK_CUT_CHAIN) cut"; exit 1; fi
	@grep "FAIL" $(CHECK_BUILD)/scan_shift_cut.log
	@test "$$(grep -c '^scan_shift: FAIL: chain' $(CHECK_BUILD)/scan_shift_cut.log)" = 1 \
		&& grep -q "^scan_shift: FAIL: chain $(CHECK_CUT_CHAIN):" $(CHECK_BUILD)/scan_shift_cut.log \
		|| { echo "the cut did not fail chain $(CHECK_CUT_CHAIN) alone"; exit 1; }

slvt-share:
	python3 scripts/slvt_share.py $(CHECK_DEF)

# Power by cell group, cell area by threshold voltage and the spread of
# slack, from the busy activity and the SPEF that idle-ratio left for the
# stage. idle-ratio is not a prerequisite, because it reruns the simulator.
CHECK_POWER_INPUTS := $(CHECK_BUILD)/idle_ratio/busy_pins.saif $(CHECK_BUILD)/idle_ratio/extracted.spef

power-report:
	@for file in $(CHECK_POWER_INPUTS); do test -s $$file || { \
		echo "$$file does not exist: run make idle-ratio CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=extract first"; exit 1; }; done
	python3 scripts/power_report.py --def $(CHECK_DEF) --saif $(word 1,$(CHECK_POWER_INPUTS)) \
		--spef $(word 2,$(CHECK_POWER_INPUTS)) --out $(CHECK_BUILD) \
		--layout-tool "$(CHECK_AFFINITY) $(LAYOUT_TOOL) -no_splash -exit -threads $(CHECK_THREADS)"

project-checks: slvt-share scan-shift scan-shift-cut idle-ratio

.PHONY: check-netlist idle-ratio scan-shift scan-shift-cut slvt-share power-report project-checks
