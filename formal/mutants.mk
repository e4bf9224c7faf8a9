# ----------------------------------------------------------------------------
# mutants.mk -- equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MUTANT_DIR      ?= build/formal/mutants
MUTANT_TABLE    := formal/mutants/mutations.txt
MUTANT_SECONDS  := 1800
SBY             := sby

MUTANT_RUNS     := mutant29_proof mutant29_control mutant101_proof mutant101_control
MUTANT_RESULTS  := $(addprefix $(MUTANT_DIR)/,$(addsuffix .log,$(MUTANT_RUNS)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_RESULTS)
	@grep -h "Elapsed clock time" $^

$(MUTANT_DIR)/rtl/%.sv: $(MUTANT_TABLE) formal/mutants/mutate.py rtl/bsd_cache.sv rtl/bsd_frame.sv
	python3 formal/mutants/mutate.py $(MUTANT_TABLE) $* $@

# Each sby run uses two solver processes at most, so the runs go one after
# another whatever -j is given.
$(MUTANT_DIR)/mutant29_proof.log $(MUTANT_DIR)/mutant29_control.log: \
    formal/mutants/mutant29.sby formal/mutants/mutant29.sv formal/mutants/cache_state.sv \
    rtl/bsd_cache.sv rtl/bsd_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_L.sv
$(MUTANT_DIR)/mutant101_proof.log $(MUTANT_DIR)/mutant101_control.log: \
    formal/mutants/mutant101.sby formal/mutants/mutant101.sv \
    rtl/bsd_frame.sv rtl/bsd_ingress.sv rtl/bsd_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_L.sv

$(MUTANT_DIR)/mutant29_proof.log:    $(MUTANT_DIR)/rtl/mutant29.sv
$(MUTANT_DIR)/mutant29_control.log:  $(MUTANT_DIR)/rtl/mutant29_control.sv  | $(MUTANT_DIR)/mutant29_proof.log
$(MUTANT_DIR)/mutant101_proof.log:   $(MUTANT_DIR)/rtl/mutant101.sv         | $(MUTANT_DIR)/mutant29_control.log
$(MUTANT_DIR)/mutant101_control.log: $(MUTANT_DIR)/rtl/mutant101_control.sv | $(MUTANT_DIR)/mutant101_proof.log

# A proof passes only on PASS. FAIL, UNKNOWN, ERROR and a time-out all stop
# make.
$(MUTANT_DIR)/%_proof.log:
	MUTANT_DIR=$(MUTANT_DIR) timeout $(MUTANT_SECONDS) $(SBY) -f -d $(MUTANT_DIR)/$*_proof \
	    formal/mutants/$*.sby proof > $@.part 2>&1 || true
	grep -q "DONE (PASS, rc=0)" $@.part || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@

# A control mutant changes the outputs, so its harness must find a
# counterexample.
$(MUTANT_DIR)/%_control.log:
	MUTANT_DIR=$(MUTANT_DIR) timeout $(MUTANT_SECONDS) $(SBY) -f -d $(MUTANT_DIR)/$*_control \
	    formal/mutants/$*.sby control > $@.part 2>&1 || true
	grep -q "DONE (FAIL, rc=2)" $@.part || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@
