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
mutant-proofs: mutant-proof-93-induction
	$(call mutant_proof,90)
	$(call mutant_proof,99)

mutant-proofs-selftest: mutant-proof-93-induction-selftest
	$(call mutant_proof,late_drain,--expect-difference)
	$(call mutant_proof,early_release,--expect-difference)
	$(call mutant_proof,99_free_answer,--expect-difference)

# Surviving mutants of the tile's own configuration
# The mutant sits in every tile. Each proof keeps the part of the tile, or of
# the chain, that carries it, with the interface rule that hides it. Mutant
# 100 takes two proofs, its accumulators and the promotion that ignores an
# empty bank. Each self-test drops the rule of its proof or changes what the
# top or the promotion must see, and must be found. The chain of 16 tiles
# takes about 10 minutes to build for mutant 10 and for its self-test.
.PHONY: tile-mutant-proofs tile-mutant-proofs-selftest
tile-mutant-proofs:
	$(call mutant_proof,tile_10)
	$(call mutant_proof,tile_27)
	$(call mutant_proof,tile_91)
	$(call mutant_proof,tile_95,--pdr 1800)
	$(call mutant_proof,tile_100)
	$(call mutant_proof,tile_100_empty_banks)

tile-mutant-proofs-selftest:
	$(call mutant_proof,tile_10_own_slot,--expect-difference --frames 120)
	$(call mutant_proof,tile_27_close_answers,--expect-difference)
	$(call mutant_proof,tile_91_wide_slots,--expect-difference)
	$(call mutant_proof,tile_95_free_drain,--expect-difference --frames 80)
	$(call mutant_proof,tile_100_short_reset,--expect-difference)
	$(call mutant_proof,tile_100_all_banks,--expect-difference)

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

# Mutant 93 by induction
# The RTL's FIFO and the changed copy share one wrapper, whose invariant is
# proved by induction over one step for each read data bit, on its own model
# of one SRAM column. All 512 bits take about 75 minutes on three threads.
# The self-test drops the read rule, and passes only when the step then fails.
.PHONY: mutant-proof-93-induction mutant-proof-93-induction-selftest
mutant-proof-93-induction:
	$(PYTHON) tests/mutants/mutants.py induct 93 --out $(MUTANT_PROOF_DIR)/93_induction \
		--jobs $(MUTANT_93_JOBS) $(if $(MUTANT_93_BITS),--bits $(MUTANT_93_BITS))

mutant-proof-93-induction-selftest:
	$(PYTHON) tests/mutants/mutants.py induct 93_free_reads --out $(MUTANT_PROOF_DIR)/93_free_reads_induction \
		--expect-failure --bits 300 --jobs 1
