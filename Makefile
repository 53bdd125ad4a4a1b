# ============================================================================
# Makefile : build, test and sign-off entry points of Delphinus-MDC
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_JOBS ?= 4

.PHONY: all bench ci early model signoff record clean

all: bench

# ---------------------------------------------------------------- fragments
include flow/mdc_slice/slice.mk
include flow/mdc_top/top.mk
include model/model.mk
include tests/checks.mk
include tests/targets.mk
include tests/flat.mk
include tests/budgets.mk
include tests/abstract.mk
include flow/handoff/handoff.mk

# ---------------------------------------------------------------- function
bench:
	signoff run signoff/mdc_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_slice
	signoff run signoff/mdc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_top

# ---------------------------------------------------------------- continuous integration
ci:
	tests/ci.sh

# ---------------------------------------------------------------- sign-off
# Both levels from their RTL to GDS, the sign-off command at each level and
# the project's own checks. It takes hours and runs outside CI.
signoff:
	tests/signoff.sh

# The figures that runs/signoff.csv records, renewed from the build of a
# finished run, for a commit of their own.
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions

record:
	signoff run signoff/mdc_slice.toml --only $(RECORD_CHECKS) -j $(SIGNOFF_JOBS) --record --out build/signoff/record_slice
	signoff run signoff/mdc_top.toml --only $(RECORD_CHECKS) -j $(SIGNOFF_JOBS) --record --out build/signoff/record_top

clean:
	rm -rf build/*
