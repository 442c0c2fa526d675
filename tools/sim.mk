# TESTBENCH RUNS
# sim-RUN and sim-all run the bench in Poppy, verilator-RUN and verilator-all in
# Verilator, each from the repository root as sign-off runs it.

SIM_BUILD   ?= build/tb
SIM_TOP      = kyle_rnc_tb
SIM_PERIOD   = +period_ns=9.433
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_RTL     ?= $(or $(RTL_FILES),$(wildcard rtl/*.v))
SIM_ROOT    ?= .
SIM_MODELS   = $(wildcard $(SIM_ROOT)/tb/models/*.v)
SIM_BENCH    = $(addprefix $(SIM_ROOT)/,$(shell cat $(SIM_ROOT)/tb/bench.f 2>/dev/null))
SIM_CASES    = +cases=$(SIM_ROOT)/tests/cases
SIM_CELLS    = $(SIM_BUILD)/kit_cells.v
SIM_FILES    = $(SIM_CELLS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
KIT_VERILOG  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# One entry per sign-off run
SIM_RUNS = workload registers settings startup resets spacing mute mute_commit unmute unmute_cases unmute_resets
SIM_ARGS_workload  = +test=workload
SIM_ARGS_registers = +test=registers
SIM_ARGS_settings  = +test=settings
SIM_ARGS_startup   = +test=startup +sram_fill=random +sram_seed=5
SIM_ARGS_resets    = +test=resets +sram_fill=random +sram_seed=9
SIM_ARGS_spacing   = +test=spacing
SIM_ARGS_mute      = +test=mute
SIM_ARGS_mute_commit = +test=mute_commit
SIM_ARGS_unmute = +test=unmute
SIM_ARGS_unmute_cases = +test=unmute_cases
SIM_ARGS_unmute_resets = +test=unmute_resets

# A run passes when it exits 0, its last bench line is BENCH PASS and no line says
# BENCH FAIL. Both simulators print their own lines after the bench's last one
# (Poppy a warning summary, Verilator its run report), so only lines starting with
# BENCH are compared.
sim_verdict = last=$$(grep '^BENCH ' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
	  echo "$(2): PASS in $$seconds s"; \
	else \
	  grep -m 20 'BENCH FAIL' $(1); echo "$(2): FAIL in $$seconds s (exit $$status, log $(1))"; exit 1; \
	fi

# Run-time copy of the clock-gate cell with its latch primitive, and the tie cell
$(SIM_CELLS): $(KIT_VERILOG)/sky130_fd_sc_hd.v $(KIT_VERILOG)/primitives.v
	@mkdir -p $(@D)
	{ sed -n '/^primitive sky130_fd_sc_hd__udp_dlatch\$$P (/,/^endprimitive/p' $(KIT_VERILOG)/primitives.v; \
	  sed -n '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_1_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_1_V/p' $(KIT_VERILOG)/sky130_fd_sc_hd.v; \
	  sed -n '/^`ifndef SKY130_FD_SC_HD__CONB_1_V/,/^`endif  \/\/ SKY130_FD_SC_HD__CONB_1_V/p' $(KIT_VERILOG)/sky130_fd_sc_hd.v; } > $@.tmp
	grep -q '^module sky130_fd_sc_hd__sdlclkp_1' $@.tmp
	grep -q '^module sky130_fd_sc_hd__conb_1' $@.tmp
	mv $@.tmp $@

$(SIM_BUILD)/files.f: $(SIM_CELLS) $(SIM_ROOT)/tb/bench.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(SIM_FILES) > $@

# POPPY
sim-%: $(SIM_BUILD)/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $< --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 $(SIM_ARGS_$*) $(SIM_CASES) $(SIM_PERIOD) > $(SIM_BUILD)/sim-$*.log 2>&1; \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	$(call sim_verdict,$(SIM_BUILD)/sim-$*.log,sim-$*)

sim-all: $(addprefix sim-,$(SIM_RUNS))

# VERILATOR
SIM_VERILATOR = $(SIM_BUILD)/verilator/V$(SIM_TOP)

$(SIM_VERILATOR): $(SIM_BUILD)/files.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) \
	  --output-split 5000 --output-split-cfuncs 5000 \
	  -j $(SIM_THREADS) -Mdir $(SIM_BUILD)/verilator -o V$(SIM_TOP) -f $< > $(SIM_BUILD)/verilator-build.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/verilator-build.log; exit 1; }

verilator-build: $(SIM_VERILATOR)

verilator-%: $(SIM_VERILATOR)
	@start=$$(date +%s.%N); \
	$(SIM_VERILATOR) $(SIM_ARGS_$*) $(SIM_CASES) $(SIM_PERIOD) > $(SIM_BUILD)/verilator-$*.log 2>&1; \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	$(call sim_verdict,$(SIM_BUILD)/verilator-$*.log,verilator-$*)

verilator-all: $(addprefix verilator-,$(SIM_RUNS))

.PHONY: sim-all verilator-all verilator-build

# UNIT TESTS IN THE SIMULATOR
# unit-NAME runs the unit bench NAME_tb from tb/unit/NAME.f of SIM_ROOT, in
# SIM_ROOT, since the lists and the benches' vector files count from there.
# The kit's cell models go in front of a list that lacks them (the APB
# unit's predates the revision tie cells). Verilator 5.046 reads the output
# HI of the kit's tie-cell model as 0 on a bit of a vector, so the units
# that read ID run here, where the model's pull-up holds. A unit passes when
# the run exits 0 and its last summary line says 0 failed.
UNIT_SIM_BUILD ?= $(BUILD)/unit_sim

unit-%:
	@mkdir -p $(UNIT_SIM_BUILD)
	@list=$(SIM_ROOT)/tb/unit/$*.f; log=$(abspath $(UNIT_SIM_BUILD))/$*.log; \
	test -f $$list || { echo "unit-$*: no file list $$list"; exit 1; }; \
	{ grep -q 'sky130_fd_sc_hd\.v' $$list || printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#0' \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v; cat $$list; } > $(UNIT_SIM_BUILD)/$*.f; \
	start=$$(date +%s.%N); \
	(cd $(SIM_ROOT) && poppy sim -f $(abspath $(UNIT_SIM_BUILD))/$*.f --top $*_tb --seed $(SIM_SEED) --threads 1) > $$log 2>&1; \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ -n "$$summary" ] && [ "$${summary#*, }" = "0 failed" ]; then \
	  echo "unit-$*: $$summary, PASS in $$seconds s"; \
	else \
	  grep -E -m 20 '^FAIL|^ +(read|waits|offset)|Error|FAIL:' $$log; \
	  echo "unit-$*: $${summary:-no summary line}, FAIL in $$seconds s (exit $$status, log $$log)"; exit 1; \
	fi


# HISTORY MONITOR
# The top's unit bench with a second top that watches history port 0. Only the
# monitor's own summary is judged here; unit-rt_top judges the bench.
unit-rt_history:
	@mkdir -p $(UNIT_SIM_BUILD)
	@log=$(abspath $(UNIT_SIM_BUILD))/rt_history.log; \
	{ cat $(SIM_ROOT)/tb/unit/rt_top.f; echo tb/unit/rt_history_monitor.sv; } > $(UNIT_SIM_BUILD)/rt_history.f; \
	(cd $(SIM_ROOT) && poppy sim -f $(abspath $(UNIT_SIM_BUILD))/rt_history.f --top rt_top_tb --top rt_history_monitor --seed $(SIM_SEED) --threads 1) > $$log 2>&1; \
	summary=$$(grep -E '^rt_history: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	if [ -n "$$summary" ] && [ "$${summary#*, }" = "0 failed" ]; then \
	  echo "unit-rt_history: $${summary#rt_history: }, PASS"; \
	else \
	  grep -E -m 20 '^FAIL|history read returned|Error' $$log; \
	  echo "unit-rt_history: $${summary:-no summary line}, FAIL (log $$log)"; exit 1; \
	fi
