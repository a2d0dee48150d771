# ===========================================================================
# Makefile : Reedbuck-TRK build and sign-off targets
# ===========================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff

# The layout that sign-off reads: the base flow's after the repair stage
# (flow/eco.mk, variant eco)
SIGNOFF_VARIANT = eco
SIGNOFF_RESULT  = $(TRK_BUILD)/results/ihp-sg13g2/$(TRK_DESIGN)/$(SIGNOFF_VARIANT)

TRK_ODB_GP    = $(TRK_RESULT)/3_3_place_gp.odb
TRK_ODB_FINAL = $(SIGNOFF_RESULT)/6_final.odb

# Revision B, the ECO on revision A's layout (flow/revb.mk, variant revb)
REVB_FINAL = build/trk/results/ihp-sg13g2/trk/revb

.PHONY: ci ci-function ci-layout model-test model cases rdc signoff-function xcheck \
	scan-sim early signoff signoff-a signoff-b signoff-run signoff-run-revb signoff-s

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The sources' sign-off and the flow through global placement run side by
# side.
ci: model-test rdc
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/trk.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-layout: place-gp
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGES=3_3_place_gp
	$(MAKE) --no-print-directory early

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------

model-test:
	$(PYTHON) model/trk_model.py --selftest

cases:
	$(PYTHON) model/gen_cases.py

# restart-domain crossings into the sample side's chip-reset logic
rdc:
	$(PYTHON) tests/rdc/rdc_check.py --rtl rtl --work build/rdc

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi all

# four-state simulation of the reset state
xcheck:
	tb/xcheck/run.sh

# scan shift through every chain of the final netlist
SCAN_ODB  ?= $(TRK_ODB_FINAL)
SCAN_WORK ?= $(TRK_BUILD)/scan_sim

scan-sim:
	$(PYTHON) tb/scan/scan_sim.py --odb $(SCAN_ODB) \
	  --report $(TRK_BUILD)/reports/ihp-sg13g2/$(TRK_DESIGN)/base/scan_chains.rpt --work $(SCAN_WORK)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run signoff/trk.toml --only lock,design,bench --out build/signoff/lead-function

early:
	$(SIGNOFF) run $(TRK_SIGNOFF) --early $(TRK_ODB_GP) --out build/signoff/early$(TRK_TAG)

# The whole sign-off of both revisions from a clean checkout: the flow to
# GDS, the repair stage's rounds on sign-off's extraction (flow/eco.mk) for
# revision A, the ECO rounds on revision A's layout for revision B
# (flow/revb.mk), then for each revision the command and the project's own
# checks. The floorplan check runs on the base flow's stages and on each
# revision's routed database; the four-state reset simulation runs on the
# RTL, which both revisions share. Every one runs, and the target fails if
# any failed.
signoff: eco revb
	status=0; \
	$(MAKE) --no-print-directory signoff-a || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	exit $$status

signoff-a:
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_RESULTS=$(SIGNOFF_RESULT) CHECK_STAGES="5_route 6_final" CHECK_PLACE_ODB=$(TRK_ODB_GP) || status=1; \
	$(MAKE) --no-print-directory check-holdbuf CHECK_RESULTS=$(SIGNOFF_RESULT) || status=1; \
	$(MAKE) --no-print-directory revb-candidates CHECK_RESULTS=$(SIGNOFF_RESULT) || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

signoff-b:
	status=0; \
	$(MAKE) --no-print-directory signoff-run-revb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_RESULTS=$(REVB_FINAL) CHECK_STAGES="5_route 6_final" CHECK_PLACE_ODB=$(TRK_ODB_GP) || status=1; \
	$(MAKE) --no-print-directory check-holdbuf CHECK_RESULTS=$(REVB_FINAL) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(REVB_FINAL)/6_final.odb SCAN_WORK=build/trk/scan_sim_revb || status=1; \
	exit $$status

# Checks run side by side; DRC and LVS take most of the time. A whole run
# after a change that moves the figures is made with SIGNOFF_FLAGS=--record.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) run signoff/trk.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/trk

signoff-run-revb:
	$(SIGNOFF) run signoff/trk_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/trk_revb

# ---------------------------------------------------------------------------
# Derivative S
# ---------------------------------------------------------------------------

# S is built by the same targets with TRK_DESIGN = trk_s (flow/config_s.mk,
# build/trk_s, signoff/trk_s.toml): make s-grt, s-route, s-eco and so on.
s-%:
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s $*

# Cell density within 100 um of each SRAM's data-out edge and around the
# crossing FIFOs, capped to keep room for hold fixes
S_DENSITY_CAP = 0.75
S_RESULTS     = build/trk_s/results/ihp-sg13g2/trk_s

# The flow to GDS, the repair stage, the command and the own checks of S.
# Hold buffers are counted after the clock tree's repair and at the end.
signoff-s:
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s eco
	status=0; \
	$(SIGNOFF) run signoff/trk_s.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/trk_s || status=1; \
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s check-floorplan || status=1; \
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s check-floorplan CHECK_RESULTS=$(S_RESULTS)/eco \
	  CHECK_STAGES="5_route 6_final" CHECK_PLACE_ODB=$(S_RESULTS)/base/3_3_place_gp.odb || status=1; \
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s check-holdbuf HOLDBUF_STAGE=4_cts || status=1; \
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s check-holdbuf CHECK_RESULTS=$(S_RESULTS)/eco || status=1; \
	for stage in 3_place 4_cts; do \
	  $(MAKE) --no-print-directory TRK_DESIGN=trk_s check-density DENSITY_STAGE=$$stage DENSITY_CAP=$(S_DENSITY_CAP) || status=1; \
	done; \
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s check-density CHECK_RESULTS=$(S_RESULTS)/eco \
	  DENSITY_STAGE=6_final DENSITY_CAP=$(S_DENSITY_CAP) || status=1; \
	$(MAKE) --no-print-directory TRK_DESIGN=trk_s scan-sim SCAN_ODB=$(S_RESULTS)/eco/6_final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/checks.mk
-include flow/finish.mk
-include flow/eco.mk
-include flow/revb.mk
-include flow/handoff.mk
