# Formal proofs of the tile's reset mutants, included from the top Makefile
.PHONY: formal

formal:
	bash formal/run.sh
