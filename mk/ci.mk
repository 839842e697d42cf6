# Landing checks: the cases, the reset and scan simulations, sign-off's function
# checks and the flow through placement

SIGNOFF_OUT ?= build/signoff

.PHONY: ci ci-cases ci-function

ci: ci-cases reset-sim ci-function ci-flow scan-sim

ci-cases:
	python3 model/gen_cases.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-function
