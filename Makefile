# ===========================================================================
# Makefile : Reedbuck-TRK build and sign-off targets
# ===========================================================================

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: ci model-test model cases signoff-function xcheck

# continuous integration
ci: model-test signoff-function

# reference model
model-test:
	$(PYTHON) model/trk_model.py --selftest

cases:
	$(PYTHON) model/gen_cases.py

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi all

# four-state simulation of the reset state, outside CI
xcheck:
	tb/xcheck/run.sh

# sign-off of the sources
signoff-function:
	$(SIGNOFF) run signoff/trk.toml --only lock,design,bench --out build/signoff/ci-function

-include flow/flow.mk
