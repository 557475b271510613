# Verification targets, included by the Makefile

SIGNOFF_CONFIG = signoff/zander_ha.toml
SIGNOFF_JOBS ?= 12

.PHONY: bench mutants coverage xcheck model workload-draws ci ci-function

# Bench, design description and the lock, on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage -j $(SIGNOFF_JOBS)

# Four-state reset check under Icarus
xcheck:
	XCHECK_BUILD=build/xcheck sh tests/xcheck/run.sh

# Draws of the sustained workloads on the RTL, outside CI
DRAWS ?= 400
FIRST_DRAW ?= 1
WORKLOAD ?=
workload-draws:
	DRAWS_OUT=build/workload-draws FIRST_DRAW=$(FIRST_DRAW) WORKLOAD=$(WORKLOAD) bash scripts/workload_draws.sh $(DRAWS)

# Murphi models of the ordering protocol, outside CI
model:
	MODEL_BUILD=build/model bash model/run.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function -j $(SIGNOFF_JOBS)

# The test command of the README
ci: ci-function xcheck ci-flow
	@echo "ci: 3 passed, 0 failed"
