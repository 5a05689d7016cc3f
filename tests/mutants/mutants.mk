# Proofs of surviving mutants: make -f tests/mutants/mutants.mk mutant-proofs

PYTHON ?= python3

# Surviving mutants that change no port
# Each proof builds a miter of the tile RTL and a copy with one mutant, both
# started from zeros, and proves that no port differs in any step. The
# equivalence checker found no answer on these (make mutant-equivalence), so
# the open prover stands in. Each self-test change shows at a port within a
# few cycles and must be found.
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_TIMEOUT ?= 3600

# $(call mutant_proof,CHANGE,MORE ARGUMENTS)
mutant_proof = $(PYTHON) tests/mutants/mutants.py prove $(1) --out $(MUTANT_PROOF_DIR)/$(1) \
	--timeout $(MUTANT_PROOF_TIMEOUT) $(2)

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	$(call mutant_proof,90)
	$(call mutant_proof,99)

mutant-proofs-selftest:
	$(call mutant_proof,late_drain,--expect-difference)
	$(call mutant_proof,early_release,--expect-difference)
	$(call mutant_proof,99_free_answer,--expect-difference)

# Surviving mutant 93 in the query FIFO
# The miter holds the SRAM contents and takes about ten minutes and 17 GB to
# build, so these targets stay out of mutant-proofs. MUTANT_93_BITS limits the
# proof to some read data bits (comma separated); empty means all 512.
MUTANT_93_BITS ?=
MUTANT_93_JOBS ?= 3

.PHONY: mutant-proof-93 mutant-proof-93-selftest
mutant-proof-93:
	$(call mutant_proof,93,--jobs $(MUTANT_93_JOBS) $(if $(MUTANT_93_BITS),--bits $(MUTANT_93_BITS)))

mutant-proof-93-selftest:
	$(call mutant_proof,93_free_reads,--expect-difference --frames 170 --bits 300 --jobs 1)
