# MUTANT PROOFS
# run_proofs.py writes each mutant copy from rtl/ into build/mutant-proofs and runs the tasks of every folder
# under tests/equivalence. The target fails unless each task ends as its mutants.toml expects.
# MUTANT_PROOFS picks folders (make mutant-proofs MUTANT_PROOFS=packer_field_sat).
MUTANT_PROOFS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MUTANT_PROOFS     ?=

.PHONY: mutant-proofs

mutant-proofs:
	python3 $(MUTANT_PROOFS_DIR)/run_proofs.py $(MUTANT_PROOFS)
