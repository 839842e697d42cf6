# Landing checks: the cases, the reset and scan simulations, sign-off's function
# checks and the flow through placement

SIGNOFF_OUT ?= build/signoff

.PHONY: ci ci-cases ci-function

# The five jobs run side by side with their own logs in build/ci, see
# scripts/ci.sh. The scan simulation must follow the flow, so it is not a
# plain prerequisite here.
ci:
	bash scripts/ci.sh

ci-cases:
	python3 model/gen_cases.py --check
	$(MAKE) --no-print-directory antenna-strict-cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function
