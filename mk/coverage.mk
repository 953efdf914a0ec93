# ----------------------------------------------------------------------------
# coverage.mk: line and branch coverage of the benches
# ----------------------------------------------------------------------------

SIGNOFF         ?= signoff
THREADS         ?= 4
COVERAGE_LEVELS ?= bwt_top bwt_pass bwt_frame
COVERAGE_DIR    ?= build/coverage

# The sign-off coverage check of each level, alone. Every level runs even
# when an earlier one failed, and the target fails if any did.
.PHONY: coverage
coverage:
	@failed=0; \
	for level in $(COVERAGE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only coverage --out $(COVERAGE_DIR)/$$level || failed=1; \
	done; \
	test $$failed -eq 0
