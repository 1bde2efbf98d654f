# ==========================================================================
# power_plan.mk
# Register load rates and clock gate duty on the workload
# ==========================================================================
# make load-rates reads a sign-off power run (LOAD_RATES_FROM, by default
# this build's); make gate-duty counts each register clock gate's enable
# over the bench's steady window on the RTL. Each has a twin that feeds it
# a broken input from tests/cases and passes only when it is rejected.

LOAD_RATES_FROM ?= $(BUILD)/signoff/dorado
DUTY_DIR        := $(BUILD)/gate_duty
DUTY_WINDOW     := +from_ns=2949 +to_ns=12661

.PHONY: load-rates load-rates-bad gate-duty gate-duty-bad

load-rates: scripts/load_rates.py
	python3 scripts/load_rates.py $(LOAD_RATES_FROM) 1.0 --groups 40

load-rates-bad: scripts/load_rates.py tests/cases/load_rates_bad/activity/activity.tcl
	if python3 scripts/load_rates.py tests/cases/load_rates_bad 1.0 > /dev/null 2> $(BUILD)/load_rates_bad.log; \
	then echo "FAIL load_rates_bad: accepted tests/cases/load_rates_bad"; exit 1; \
	else echo "pass load_rates_bad: $$(cat $(BUILD)/load_rates_bad.log)"; fi

$(DUTY_DIR)/probe.sv: $(SYNTH_NET) scripts/gate_duty.py
	mkdir -p $(DUTY_DIR)
	python3 scripts/gate_duty.py probe $(SYNTH_NET) $@

gate-duty: $(DUTY_DIR)/probe.sv $(RTL) $(RTL_MODELS)
	$(call SIM_RUN,$(RTL_MODELS) -f $(FILE_LIST) -f tb/files.f $(DUTY_DIR)/probe.sv,dorado_tb --top gate_duty_probe,,+test=workload $(DUTY_WINDOW)) \
	    > $(DUTY_DIR)/workload.log 2>&1 || { tail -5 $(DUTY_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(DUTY_DIR)/workload.log
	python3 scripts/gate_duty.py table $(SYNTH_NET) $(DUTY_DIR)/workload.log

# A log from which one gate's line is missing
gate-duty-bad: $(DUTY_DIR)/probe.sv
	grep -v 'u_hrf.g_window\[1\]' $(DUTY_DIR)/workload.log > $(DUTY_DIR)/workload_bad.log
	if python3 scripts/gate_duty.py table $(SYNTH_NET) $(DUTY_DIR)/workload_bad.log > /dev/null 2> $(DUTY_DIR)/bad.log; \
	then echo "FAIL gate_duty_bad: accepted a log without a gate"; exit 1; \
	else echo "pass gate_duty_bad: $$(cat $(DUTY_DIR)/bad.log)"; fi

# ==========================================================================
# Gates held open and held shut
# ==========================================================================
# A copy of the RTL with every clock gate's enable tied high must pass every
# bench run, since each gated register keeps its own load condition; the
# twin ties the enables low and must fail the workload.
BENCH_TESTS := workload stalls packets interlock block_sizes saturation tap_select mixed_group \
               adapt_toggle starved reset_mid reset_min backpressure
GATES_DIR   := $(BUILD)/gates_open

.PHONY: gates-open gates-open-bad

# $(call gates_tied,VALUE,DIR): the RTL with every gate's enable tied to VALUE
gates_tied = rm -rf $(2) && mkdir -p $(2) && cp -r rtl tb model macros $(2)/ && \
    sed -i "s/\.ENA  (enable),/.ENA  (1'b$(1)),/" $(2)/rtl/dorado_clock_gate.sv && \
    grep -q "ENA  (1'b$(1))" $(2)/rtl/dorado_clock_gate.sv

gates-open: $(RTL) $(RTL_MODELS)
	$(call gates_tied,1,$(GATES_DIR))
	failed=0; for test in $(BENCH_TESTS); do \
	    (cd $(GATES_DIR) && $(call SIM_RUN,$(RTL_MODELS) -f $(FILE_LIST) -f tb/files.f,dorado_tb,,+test=$$test)) \
	        > $(GATES_DIR)/$$test.log 2>&1; \
	    if grep -q '^BENCH PASS' $(GATES_DIR)/$$test.log; then echo "pass gates_open: $$test"; \
	    else echo "FAIL gates_open: $$test"; failed=1; fi; \
	done; exit $$failed

gates-open-bad: $(RTL) $(RTL_MODELS)
	$(call gates_tied,0,$(GATES_DIR)_bad)
	(cd $(GATES_DIR)_bad && $(call SIM_RUN,$(RTL_MODELS) -f $(FILE_LIST) -f tb/files.f,dorado_tb,,+test=workload)) \
	    > $(GATES_DIR)_bad/workload.log 2>&1 || true
	if grep -q '^BENCH FAIL' $(GATES_DIR)_bad/workload.log; \
	then echo "pass gates_open_bad: $$(grep -m1 '^BENCH FAIL' $(GATES_DIR)_bad/workload.log)"; \
	else echo "FAIL gates_open_bad: the workload did not fail with every gate shut"; exit 1; fi
