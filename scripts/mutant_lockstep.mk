# ==========================================================================
# mutant_lockstep.mk
# Surviving mutants simulated in lockstep with the slice
# ==========================================================================
# Every bench run drives the slice and a patched copy of it through
# tests/cases/mutant_lockstep.sv, and passes when no output bit of the copy
# differed at any edge after the first reset. The twin runs the workload on
# the step's shift with STEP bit 0 stuck, which must differ.

LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_MUTANTS := mutant_tap_read_cycle mutant_step_mask
LOCKSTEP_TESTS   := $(shell python3 -c "import json; \
    print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: mutant-lockstep mutant-lockstep-bad

# $(call lockstep_copy,NAME): the slice as dorado_ref, and its patched copy
# with every module name ending in _m
lockstep_copy = rm -rf $(LOCKSTEP_DIR)/$(1); mkdir -p $(LOCKSTEP_DIR)/$(1)/ref; \
    cp -r rtl $(LOCKSTEP_DIR)/$(1)/; \
    patch -s -p1 -d $(LOCKSTEP_DIR)/$(1) < tests/cases/$(1).patch \
        || { echo "FAIL lockstep: tests/cases/$(1).patch does not apply"; exit 1; }; \
    sed -i -E 's/\b(dorado(_[a-z_]+)?)\b/\1_m/g' $(LOCKSTEP_DIR)/$(1)/rtl/*.sv; \
    cp rtl/*.sv $(LOCKSTEP_DIR)/$(1)/ref/; \
    sed -i 's/^module dorado (/module dorado_ref (/' $(LOCKSTEP_DIR)/$(1)/ref/dorado.sv

# $(call lockstep_run,NAME,TEST): one bench run, its log and its count line
lockstep_run = $(call SIM_RUN,$(RTL_MODELS) $(addprefix $(LOCKSTEP_DIR)/$(1)/ref/,$(notdir $(RTL))) \
        $(addprefix $(LOCKSTEP_DIR)/$(1)/rtl/,$(notdir $(RTL))) tests/cases/mutant_lockstep.sv -f tb/files.f,dorado_tb,,+test=$(2)) \
    > $(LOCKSTEP_DIR)/$(1)/$(2).log 2>&1; \
    status=$$?; count=$$(grep -m1 '^LOCKSTEP compared' $(LOCKSTEP_DIR)/$(1)/$(2).log)

mutant-lockstep: $(RTL) $(RTL_MODELS) tests/cases/mutant_lockstep.sv $(foreach name,$(LOCKSTEP_MUTANTS),tests/cases/$(name).patch)
	[ -n "$(LOCKSTEP_TESTS)" ] || { echo "FAIL lockstep: no bench runs in design.json"; exit 1; }
	failed=0; for name in $(LOCKSTEP_MUTANTS); do \
	    $(call lockstep_copy,$$name); \
	    for test in $(LOCKSTEP_TESTS); do \
	        $(call lockstep_run,$$name,$$test); \
	        if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(LOCKSTEP_DIR)/$$name/$$test.log \
	            && echo "$$count" | grep -qE 'compared [1-9][0-9]* edges, 0 differed'; \
	        then echo "pass lockstep: $$name $$test, $${count#LOCKSTEP }"; \
	        else tail -3 $(LOCKSTEP_DIR)/$$name/$$test.log; echo "FAIL lockstep: $$name $$test"; failed=1; fi; \
	    done; \
	done; exit $$failed

mutant-lockstep-bad: $(RTL) $(RTL_MODELS) tests/cases/mutant_lockstep.sv tests/cases/mutant_step_shift.patch
	$(call lockstep_copy,mutant_step_shift)
	$(call lockstep_run,mutant_step_shift,workload); \
	if echo "$$count" | grep -qE 'compared [1-9][0-9]* edges, [1-9][0-9]* differed'; \
	then echo "pass lockstep_bad: mutant_step_shift workload, $${count#LOCKSTEP }"; \
	else tail -3 $(LOCKSTEP_DIR)/mutant_step_shift/workload.log; \
	    echo "FAIL lockstep_bad: tests/cases/mutant_step_shift.patch showed no difference"; exit 1; fi
