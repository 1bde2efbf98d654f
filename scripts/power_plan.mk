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
