# ==========================================================================
# mutant_proofs.mk
# eqcheck proofs of surviving mutants
# ==========================================================================
# Step mask mutant of the seed 2 draw: the new tap of the mutated round_sum
# against the RTL's, for every sum, bias, STEP and old tap, once
# scripts/step_reads.py has found delta_i_q read by new_i alone. The twin
# runs the same proof on the step's shift with the same bit stuck, which
# reaches the tap, and passes only on eqcheck's verdict of a difference.

MUTANT_DIR       := $(BUILD)/mutants
MUTANT_PROOF_RUN  = tclsh tools/mutant_proof.tcl
STEP_PATH        := tests/cases/tap_step_path.sv
STEP_INPUTS      := rtl/dorado_update.sv $(STEP_PATH) tools/mutant_proof.tcl tools/mutant_proofs.mk scripts/step_reads.py

.PHONY: mutant-proofs mutant-proofs-bad step-mask-proof step-mask-proof-bad step-reads-bad tap-read-proof

mutant-proofs: step-mask-proof

mutant-proofs-bad: step-mask-proof-bad step-reads-bad

# $(call step_functions,RTL_DIR,FUNCTION,OUT_DIR): sat12, and FUNCTION as round_sum
step_functions = mkdir -p $(3); \
    { sed -n '/function automatic logic signed \[11:0\] sat12(/,/endfunction/p' $(1)/dorado_update.sv; \
      sed -n '/function automatic logic signed \[13:0\] $(2)(/,/endfunction/p' $(1)/dorado_update.sv \
          | sed 's/\b$(2)(/round_sum(/'; } > $(3)/tap_step_functions.svh; \
    [ $$(grep -c endfunction $(3)/tap_step_functions.svh) -eq 2 ] \
        || { echo "FAIL step_functions: sat12 or $(2) not found in $(1)/dorado_update.sv"; exit 1; }

# $(call step_prepare,NAME,PATCH): the RTL's functions and the mutant's
step_prepare = rm -rf $(MUTANT_DIR)/$(1); mkdir -p $(MUTANT_DIR)/$(1); \
    cp -r rtl $(MUTANT_DIR)/$(1)/rtl; \
    patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(2) || { echo "FAIL $(1): $(2) does not apply"; exit 1; }; \
    $(call step_functions,rtl,round_sum,$(MUTANT_DIR)/$(1)/golden); \
    $(call step_functions,$(MUTANT_DIR)/$(1)/rtl,round_sum_mutant,$(MUTANT_DIR)/$(1)/candidate)

# $(call step_proof,NAME): run the proof, with the log and verdict kept
step_proof = $(MUTANT_PROOF_RUN) $(STEP_PATH) tap_step_path $(MUTANT_DIR)/$(1)/golden $(MUTANT_DIR)/$(1)/candidate \
    $(MUTANT_DIR)/$(1)/proof > $(MUTANT_DIR)/$(1)/proof.log 2>&1; \
    status=$$?; grep -h 'Verdict:' $(MUTANT_DIR)/$(1)/proof/eqcheck.log 2>/dev/null | sed 's/^.*\] //' | head -1

step-mask-proof: $(STEP_INPUTS) tests/cases/mutant_step_mask.patch
	python3 scripts/step_reads.py rtl
	$(call step_prepare,step_mask,tests/cases/mutant_step_mask.patch)
	$(call step_proof,step_mask); \
	if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(MUTANT_DIR)/step_mask/proof/eqcheck.log; \
	then echo "pass step_mask: the new tap of tests/cases/mutant_step_mask.patch equals the RTL's for every input"; \
	else tail -5 $(MUTANT_DIR)/step_mask/proof.log; echo "FAIL step_mask: eqcheck ended with exit code $$status"; exit 1; fi

step-mask-proof-bad: $(STEP_INPUTS) tests/cases/mutant_step_shift.patch
	$(call step_prepare,step_shift,tests/cases/mutant_step_shift.patch)
	$(call step_proof,step_shift); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT_DIR)/step_shift/proof/eqcheck.log; \
	then echo "pass step_mask_bad: rejected tests/cases/mutant_step_shift.patch"; \
	else tail -5 $(MUTANT_DIR)/step_shift/proof.log; \
	    echo "FAIL step_mask_bad: tests/cases/mutant_step_shift.patch not refused (exit code $$status)"; exit 1; fi

step-reads-bad: scripts/step_reads.py tests/cases/step_second_reader.sed
	rm -rf $(MUTANT_DIR)/step_reads_bad; mkdir -p $(MUTANT_DIR)/step_reads_bad
	cp rtl/*.sv $(MUTANT_DIR)/step_reads_bad/
	sed -i -f tests/cases/step_second_reader.sed $(MUTANT_DIR)/step_reads_bad/dorado_update.sv
	if python3 scripts/step_reads.py $(MUTANT_DIR)/step_reads_bad; \
	then echo "FAIL step_reads_bad: accepted tests/cases/step_second_reader.sed"; exit 1; \
	else echo "pass step_reads_bad: rejected tests/cases/step_second_reader.sed"; fi

# Tap read window mutant of the default draw: the mutant's synthesis against
# the RTL, with the job of make equiv and again from the end of a reset.
# Neither has found a proof, so the target fails; it is kept to repeat the
# attempt, and is not part of mutant-proofs.
TAP_READ_DIR := $(MUTANT_DIR)/tap_read

tap-read-proof: $(RTL) tests/cases/mutant_tap_read_cycle.patch tools/synth.tcl tools/equiv.tcl $(SDC_FUNC)
	rm -rf $(TAP_READ_DIR); mkdir -p $(TAP_READ_DIR)
	cp -r rtl $(TAP_READ_DIR)/
	patch -s -p1 -d $(TAP_READ_DIR) < tests/cases/mutant_tap_read_cycle.patch
	sed 's|^rtl/|$(TAP_READ_DIR)/rtl/|' rtl/files.f > $(TAP_READ_DIR)/files.f
	$(SYNTH_RUN) $(TAP_READ_DIR)/files.f $(TAP_READ_DIR)/synth $(SDC_FUNC) > $(TAP_READ_DIR)/synth.log 2>&1 \
	    || { tail -20 $(TAP_READ_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(TAP_READ_DIR)/synth.log
	failed=0; for mode in replace reset; do \
	    EQUIV_MODE=$$mode EQUIV_BUDGET_S=900 $(EQUIV_RUN) $(TAP_READ_DIR)/synth/dorado.synth.v $(TAP_READ_DIR)/synth/stages \
	        $(TAP_READ_DIR)/$$mode rtl/files.f > $(TAP_READ_DIR)/$$mode.log 2>&1; \
	    status=$$?; grep -h 'Verdict:' $(TAP_READ_DIR)/$$mode/eqcheck.log 2>/dev/null | sed 's/^.*\] //' | head -1; \
	    if [ $$status -eq 0 ]; then echo "pass tap_read: mode $$mode, the mutant's synthesis equals the RTL"; \
	    else echo "FAIL tap_read: mode $$mode, eqcheck ended with exit code $$status"; failed=1; fi; \
	done; exit $$failed
