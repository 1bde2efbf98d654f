# ==========================================================================
# paired_lockstep.mk
# Paired tap bank derivative simulated in lockstep with the released slice
# ==========================================================================
# Every bench run of design_paired.json drives the paired derivative as the
# design under test through tests/cases/paired_lockstep.sv, with the
# released slice (rtl/files.f) beside it on the same inputs. A run passes
# when the bench prints BENCH PASS and no output bit of the released slice
# differed from the derivative's at any edge after the first reset. The
# twin runs packets on the derivative with the partner write-back fault
# (review finding P3) planted, which must differ.
#
# Both tops are named dorado and the derivative shares most files with the
# slice, so each run builds two copies: the derivative's sources as they
# stand but for its top, renamed dorado_paired, and the released slice
# with every module name ending in _rel. The macros' models are shared.

PAIRED_LOCKSTEP_DIR    := $(BUILD)/paired_lockstep
PAIRED_LOCKSTEP_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design_paired.json'))['files']))")
PAIRED_LOCKSTEP_REL    := $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f | grep -v '^[-+]')
PAIRED_LOCKSTEP_MODELS := $(RTL_MODELS) macros/fakeram_256x128.sv
PAIRED_LOCKSTEP_TESTS  := $(shell python3 -c "import json; \
    print(' '.join(p.split('=', 1)[1] for p in json.load(open('design_paired.json'))['bench']['plusargs']))")
PAIRED_LOCKSTEP_FAULT  := tests/cases/fault_pair_no_writeback.patch
PAIRED_LOCKSTEP_INPUTS := design_paired.json rtl/files.f $(PAIRED_LOCKSTEP_RTL) $(PAIRED_LOCKSTEP_REL) \
                          $(PAIRED_LOCKSTEP_MODELS) tests/cases/paired_lockstep.sv

.PHONY: paired-lockstep paired-lockstep-bad

# $(call paired_copy,NAME,PATCH): in $(PAIRED_LOCKSTEP_DIR)/NAME, the
# derivative's sources under dut/ with PATCH (if any) applied and the top
# renamed, and the released slice under released/ renamed
paired_copy = rm -rf $(PAIRED_LOCKSTEP_DIR)/$(1); mkdir -p $(PAIRED_LOCKSTEP_DIR)/$(1)/dut $(PAIRED_LOCKSTEP_DIR)/$(1)/released; \
    cp --parents $(PAIRED_LOCKSTEP_RTL) $(PAIRED_LOCKSTEP_DIR)/$(1)/dut/; \
    $(if $(2),patch -s -p1 -d $(PAIRED_LOCKSTEP_DIR)/$(1)/dut < $(2) \
        || { echo "FAIL paired_lockstep: $(2) does not apply"; exit 1; };) \
    sed -i 's/^module dorado (/module dorado_paired (/' $(PAIRED_LOCKSTEP_DIR)/$(1)/dut/rtl/paired/dorado.sv; \
    grep -q '^module dorado_paired (' $(PAIRED_LOCKSTEP_DIR)/$(1)/dut/rtl/paired/dorado.sv \
        || { echo "FAIL paired_lockstep: the derivative's top was not renamed"; exit 1; }; \
    cp $(PAIRED_LOCKSTEP_REL) $(PAIRED_LOCKSTEP_DIR)/$(1)/released/; \
    sed -i -E 's/\b(dorado(_[a-z_]+)?)\b/\1_rel/g' $(PAIRED_LOCKSTEP_DIR)/$(1)/released/*.sv

# $(call paired_run,NAME,TEST): one bench run, its log and its count line
paired_run = $(call SIM_RUN,$(PAIRED_LOCKSTEP_MODELS) $(addprefix $(PAIRED_LOCKSTEP_DIR)/$(1)/dut/,$(PAIRED_LOCKSTEP_RTL)) \
        $(addprefix $(PAIRED_LOCKSTEP_DIR)/$(1)/released/,$(notdir $(PAIRED_LOCKSTEP_REL))) \
        tests/cases/paired_lockstep.sv -f tb/files.f,dorado_tb,,+test=$(2)) \
    > $(PAIRED_LOCKSTEP_DIR)/$(1)/$(2).log 2>&1; \
    status=$$?; count=$$(grep -m1 '^LOCKSTEP compared' $(PAIRED_LOCKSTEP_DIR)/$(1)/$(2).log)

paired-lockstep: $(PAIRED_LOCKSTEP_INPUTS)
	[ $(words $(PAIRED_LOCKSTEP_TESTS)) -eq 12 ] \
	    || { echo "FAIL paired_lockstep: $(words $(PAIRED_LOCKSTEP_TESTS)) bench runs in design_paired.json, expected 12"; exit 1; }
	$(call paired_copy,paired,)
	failed=0; for test in $(PAIRED_LOCKSTEP_TESTS); do \
	    $(call paired_run,paired,$$test); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(PAIRED_LOCKSTEP_DIR)/paired/$$test.log \
	        && ! grep -q '^BENCH FAIL' $(PAIRED_LOCKSTEP_DIR)/paired/$$test.log \
	        && echo "$$count" | grep -qE 'compared [1-9][0-9]* edges, 0 differed'; \
	    then echo "pass paired_lockstep: $$test, $${count#LOCKSTEP }"; \
	    else grep -m5 -E '^(LOCKSTEP|BENCH FAIL)' $(PAIRED_LOCKSTEP_DIR)/paired/$$test.log; \
	        tail -3 $(PAIRED_LOCKSTEP_DIR)/paired/$$test.log; \
	        echo "FAIL paired_lockstep: $$test$${count:+, $${count#LOCKSTEP }}"; failed=1; fi; \
	done; exit $$failed

# The twin plants the partner write-back fault in the derivative: a packet
# tap write leaves the partner lane's write register stale, which the bank
# then writes into the partner's half, so packets must differ
paired-lockstep-bad: $(PAIRED_LOCKSTEP_INPUTS) $(PAIRED_LOCKSTEP_FAULT)
	$(call paired_copy,fault_pair_no_writeback,$(PAIRED_LOCKSTEP_FAULT))
	$(call paired_run,fault_pair_no_writeback,packets); \
	if echo "$$count" | grep -qE 'compared [1-9][0-9]* edges, [1-9][0-9]* differed'; \
	then grep -m1 '^LOCKSTEP differ' $(PAIRED_LOCKSTEP_DIR)/fault_pair_no_writeback/packets.log; \
	    echo "pass paired_lockstep_bad: fault_pair_no_writeback packets, $${count#LOCKSTEP }"; \
	else tail -3 $(PAIRED_LOCKSTEP_DIR)/fault_pair_no_writeback/packets.log; \
	    echo "FAIL paired_lockstep_bad: $(PAIRED_LOCKSTEP_FAULT) showed no difference"; exit 1; fi
