# EQUIVALENCE
# The final netlist against the RTL in two proofs: the synthesized netlist
# against the RTL, and the final netlist against the synthesized one. Each
# shows that every power-up of its candidate acts as some power-up of its
# golden, so the two together show it for the final netlist and the RTL. In
# one proof the copies of the clock gates that the clock tree places at its
# taps broke the ladder of synthesis stages: 598 compare points in the lane
# multipliers had no answer after 600 s. Apart, the proofs took 29 s and
# 13 s. The SRAM macros are boxes compared at their pins. Scan is held off (scan_en and scan_mode at 0), and scan_out, which
# the RTL ties low, is taken off both sides. The checker refuses paths through
# a symbolic link and inputs beside its job file, so each run works in the real
# path of its folder and reads its inputs from in/ below it.
EQUIV_DIR       = $(BUILD)/equiv
EQUIV_NETLIST   = $(BUILD)/final.v
EQUIV_SYNTH     = $(BUILD)/synth.v
# The spare flops that a metal-only ECO used take the names of their
# registers in the synthesized netlist of the patched RTL, so that the second
# proof pairs them. Without that the search found no relation in 600 s.
EQUIV_SPARES    = $(wildcard $(BUILD)/reports/eco_spares.rpt)
EQUIV_STAGES    = $(BUILD)/synth_stages
EQUIV_MACRO     = sky130_sram_2kbyte_1rw1r_32x512_8
EQUIV_BOXES     = 15
EQUIV_KIT       = $(PDK_ROOT)/sky130A/libs.ref
EQUIV_CELL_LIB  = $(EQUIV_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
EQUIV_SRAM_LIB  = $(EQUIV_KIT)/sky130_sram_macros/lib/$(EQUIV_MACRO)_TT_1p8V_25C.lib

# Hints
# Synthesis writes the design at its inner stages (synthesize -stages). The
# checker takes them as hints and believes nothing in them. Without them one
# compare point in a lane was still open after 600 s; with them the proof
# took under a minute.

# Budgets
# The search stops with no answer at EQUIV_SEARCH_S, and the whole call is
# cut at EQUIV_TIMEOUT. Either fails the target. The second proof of 1.4
# took 91 s on r23's netlist at 4 threads and 298 s on the record run's at 8
# (r24b), half of the 600 s that the budget was, so the budget is doubled.
EQUIV_SEARCH_S  = 1200
EQUIV_TIMEOUT   = 1320
EQUIV_MEMORY_GB = 16

# Mode replace: every power-up of the netlist must act as some power-up of the
# RTL. Registers go free rather than paired, because the lockup latch of the
# scan chains has no partner in the RTL.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files:
  - '$(EQUIV_CELL_LIB)'
  - '$(EQUIV_SRAM_LIB)'
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_pclk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $(THREADS)
budget_wall_s: $(EQUIV_SEARCH_S)
budget_rss_gb: $(EQUIV_MEMORY_GB)
hints: ['in/stages']
endef
export EQUIV_JOB

# Final netlist against the synthesized one: both are cells of the library,
# so no stage hints are needed.
# Power-up: the clock tree copies each clock gate beside the loads that it
# drives, and in release 1.4 the gates of the SRAM banks have a copy at each
# clock pin of their macro. Each copy's latch powers up on its own, so the
# two clock pins of one macro may see different edges on the first tick,
# which no power-up of the single gate in the synthesized netlist gives;
# without an allowance the checker answered 'no-reset' (exit 2) and found
# no difference after apb_presetn was held. The latch is open while its
# clock is low, so every copy holds its enable once its clock has ticked.
# The job starts the run from apb_presetn held low for one tick of core_clk
# and then one of apb_pclk (reset, reset_cycles, settle_on); the pass line
# names it. Tried before: both resets for 2 or 3 ticks, with or without
# unset registers chosen after reset, found no relation between the
# registers in 600 s; one settling tick without a reset passed the proof
# (91 and 298 s) but left the planted fault of equiv_bad with no answer
# after 1200 s on the record run's netlist (r24b). With the reset the proof
# took about 40 s and the planted fault was found in about 25 s.
define EQUIV_GATE_JOB
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files:
  - '$(EQUIV_CELL_LIB)'
  - '$(EQUIV_SRAM_LIB)'
mode: replace
golden_x: free
clock: ['core_clk', 'apb_pclk']
reset: {apb_presetn: 0}
reset_cycles: 1
settle_on: two_clocks
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $(THREADS)
budget_wall_s: $(EQUIV_SEARCH_S)
budget_rss_gb: $(EQUIV_MEMORY_GB)
endef
export EQUIV_GATE_JOB

# Reference, netlist $(2) and job file in folder $(1)
define equiv_inputs
	@test -f $(2) || { echo "EQUIV FAIL: $(2) is missing"; exit 1; }
	@test -f $(EQUIV_STAGES)/ladder.txt || { echo "EQUIV FAIL: synthesis stages $(EQUIV_STAGES) are missing"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	gatesyn ref --top $(DESIGN) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) --blackbox $(EQUIV_MACRO) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) \
	    > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; echo "EQUIV FAIL: no reference"; exit 1; }
	python3 tools/equiv/prepare_netlist.py $(2) $(1)/in/net.v --remove-port scan_out
	printf '%s\n' "$$EQUIV_JOB" > $(1)/job.yaml
endef

# Synthesized netlist as the golden, final netlist and job file in folder $(1).
# The boxes file comes from the reference of the first proof.
define gate_inputs
	@test -f $(EQUIV_NETLIST) || { echo "EQUIV FAIL: $(EQUIV_NETLIST) is missing"; exit 1; }
	@test -f $(EQUIV_SYNTH) || { echo "EQUIV FAIL: $(EQUIV_SYNTH) is missing"; exit 1; }
	@test -f $(EQUIV_DIR)/rtl_synth/in/ref.v.boxes || { echo "EQUIV FAIL: no boxes file, run make equiv first"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(EQUIV_DIR)/rtl_synth/in/ref.v.boxes $(1)/in/
	python3 tools/equiv/prepare_netlist.py $(EQUIV_SYNTH) $(1)/in/synth.v --remove-port scan_out
	$(if $(EQUIV_SPARES),python3 tools/equiv/spare_names.py $(EQUIV_SPARES) $(EQUIV_SYNTH) $(1)/spare_names.txt)
	python3 tools/equiv/prepare_netlist.py $(EQUIV_NETLIST) $(1)/in/net.v --remove-port scan_out \
	    $(if $(EQUIV_SPARES),--rename $(1)/spare_names.txt)
	printf '%s\n' "$$EQUIV_GATE_JOB" > $(1)/job.yaml
endef

# Run in folder $(1); the verdict script reads the report
define equiv_run
	( cd $$(realpath $(1)) && timeout $(EQUIV_TIMEOUT) eqcheck --config job.yaml 2>&1 | tee run.log ); \
	status=$$?; python3 tools/equiv/verdict.py $(1)/report.json --status $$status --boxes $(EQUIV_BOXES) $(2)
endef

# The assumption that the reset of the second proof adds
EQUIV_SETTLE = --agree "the run starts from a reset, a tick of core_clk and then one of apb_pclk (both clocks run): apb_presetn=0"

.PHONY: equiv equiv_bad
equiv:
	$(call equiv_inputs,$(EQUIV_DIR)/rtl_synth,$(EQUIV_SYNTH))
	$(call equiv_run,$(EQUIV_DIR)/rtl_synth,--expect equivalent)
	$(call gate_inputs,$(EQUIV_DIR)/synth_final)
	$(call equiv_run,$(EQUIV_DIR)/synth_final,--expect equivalent $(EQUIV_SETTLE))

# Bad case: one gate in front of an APB register flop of the final netlist
# changes function, and the second proof must find it. Faults
# there reach apb_prdata or apb_irq within a few transfers, so the checker
# finds a trace in seconds. A fault deep in a lane ended with no answer after
# 8 minutes, which this target counts as a failure.
EQUIV_FAULT_FLOPS = u_apb.
EQUIV_FAULT_SEED  = 1

equiv_bad:
	$(call gate_inputs,$(EQUIV_DIR)/bad)
	python3 tools/equiv/plant_fault.py $(EQUIV_DIR)/bad/in/net.v $(EQUIV_DIR)/bad/in/net.v \
	    --flops $(EQUIV_FAULT_FLOPS) --seed $(EQUIV_FAULT_SEED) --record $(EQUIV_DIR)/bad/planted.txt
	$(call equiv_run,$(EQUIV_DIR)/bad,--expect different --cell "$$(cat $(EQUIV_DIR)/bad/planted.txt)" $(EQUIV_SETTLE))
