# Proofs that the top's surviving mutants change no output, or none but on the inputs
# that tb/mutants/survivors.toml names. make mutant-proofs MUTANTS="6 24" proves those alone.

.PHONY: mutant-proofs

MUTANTS ?=

mutant-proofs:
	python3 scripts/mutant_proof.py $(MUTANTS)
