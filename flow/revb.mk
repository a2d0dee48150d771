# ============================================================================
# revb.mk : revision B, the hold and transition ECO
# ============================================================================

# The stage runs in rounds, each timed on sign-off's extraction of its
# source, since the detailed router also reroutes some untouched neighbours
# of the changed nets (trial on run r12: two nets over their limits after
# round 1, none after round 2). A round whose source meets revision B's
# targets writes met.rpt and no layout.
#
# A trial on another flow folder names it in REVB_BUILD, with REVB_A for
# revision A's variant there and REVB_NAME for the variants it writes.
REVB_BUILD  ?= $(TRK_BUILD)
REVB_A      ?= eco
REVB_NAME   ?= revb
REVB_ROUNDS ?= 3

REVB_RESULTS  = $(REVB_BUILD)/results/ihp-sg13g2/trk
REVB_VARIANT ?= $(REVB_NAME)1
REVB_FROM    ?= $(REVB_A)
REVB_SOURCE   = $(REVB_RESULTS)/$(REVB_FROM)
REVB_RESULT   = $(REVB_RESULTS)/$(REVB_VARIANT)
REVB_RC       = build/signoff/revb-rc-$(REVB_VARIANT)
REVB_STAMP    = $(REVB_RESULT)/inputs.sha256

# The rounds run flow/revb.tcl in the flow's own timing mode. After them,
# one round a mode (flow/revb_ports.tcl) sizes up cells on paths whose
# setup falls below revision A's in func or shift, the goals of
# signoff/trk_revb.toml; the rerouted neighbours of r19-relayout's rounds
# had taken 5 ps from a scan output at the fast corner.
REVB_SCRIPT     ?= flow/revb.tcl
REVB_MODE       ?=
REVB_PORT_MODES  = func shift
REVB_GOALS       = signoff/trk_revb.toml
REVB_STAMP_FILES = $(REVB_SCRIPT) flow/eco_procs.tcl constraints/trk.sdc
REVB_STAMP_GOALS = $(if $(REVB_MODE),grep -A1 '^figure = "setup_slack' $(REVB_GOALS);)

# Pinned, so that the rounds repeat exactly
REVB_THREADS ?= 6

REVB_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(REVB_BUILD)) \
	FLOW_VARIANT=$(REVB_VARIANT) \
	NUM_CORES=$(REVB_THREADS) \
	TRK_REV=B $(if $(REVB_MODE),TRK_MODE=$(REVB_MODE))

.PHONY: revb revb-rc revb-route revb-final revb-finish

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# Revision A is brought up to date first when it is the project's own build.
ifeq ($(REVB_BUILD),$(TRK_BUILD))
revb: eco
endif

revb:
	@from=$(REVB_A); round=1; \
	while [ $$round -le $(REVB_ROUNDS) ]; do \
	  $(MAKE) --no-print-directory revb-route REVB_VARIANT=$(REVB_NAME)$$round REVB_FROM=$$from || exit 1; \
	  if [ -f $(REVB_RESULTS)/$(REVB_NAME)$$round/met.rpt ]; then \
	    echo "revision B round $$round: $$from meets its targets, the stage ends"; \
	    break; \
	  fi; \
	  $(MAKE) --no-print-directory revb-finish REVB_VARIANT=$(REVB_NAME)$$round REVB_FROM=$$from || exit 1; \
	  from=$(REVB_NAME)$$round; \
	  round=$$((round + 1)); \
	done; \
	for mode in $(REVB_PORT_MODES); do \
	  variant=$(REVB_NAME)_$$mode; \
	  $(MAKE) --no-print-directory revb-route REVB_VARIANT=$$variant REVB_FROM=$$from \
	    REVB_SCRIPT=flow/revb_ports.tcl REVB_MODE=$$mode || exit 1; \
	  if [ -f $(REVB_RESULTS)/$$variant/met.rpt ]; then \
	    echo "revision B, $$mode: $$from holds revision A's setup"; \
	    continue; \
	  fi; \
	  $(MAKE) --no-print-directory revb-finish REVB_VARIANT=$$variant REVB_FROM=$$from \
	    REVB_SCRIPT=flow/revb_ports.tcl REVB_MODE=$$mode || exit 1; \
	  from=$$variant; \
	done; \
	rm -f $(REVB_RESULTS)/$(REVB_NAME) && ln -s $$from $(REVB_RESULTS)/$(REVB_NAME) && \
	echo "revision B: $$from (variant $(REVB_NAME))"

# ----------------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------------

# Sign-off's extraction of the source layout, at each corner
REVB_EXTRACT = $(SIGNOFF) run signoff/trk.toml --only parasitics -D build=$(REVB_BUILD) -D variant=$(REVB_FROM) --out $(REVB_RC)

revb-rc:
	$(REVB_EXTRACT)

# The routed round, or its met.rpt, unless its inputs are unchanged. Revision
# A's cells travel from round to round in revb_start.txt, against which
# every round counts its changes.
revb-route:
	@mkdir -p $(REVB_RESULT)
	@{ sha256sum $(REVB_STAMP_FILES) $(REVB_SOURCE)/5_route.odb $(REVB_SOURCE)/5_route.sdc; $(REVB_STAMP_GOALS) } \
	  | sed 's| $(REVB_BUILD)/| |' > $(REVB_STAMP).new
	@if { [ -f $(REVB_RESULT)/5_route.odb ] || [ -f $(REVB_RESULT)/met.rpt ]; } && cmp -s $(REVB_STAMP).new $(REVB_STAMP); then \
	  echo "$(REVB_VARIANT) inputs unchanged: keeping its results"; \
	else \
	  rm -f $(REVB_STAMP) $(REVB_RESULT)/met.rpt $(REVB_RESULT)/revb_start.txt $(REVB_RESULT)/5_route.odb $(REVB_RESULT)/6_*; \
	  $(REVB_EXTRACT) && \
	  cp $(REVB_SOURCE)/5_route.odb $(REVB_RESULT)/5_5_revb_in.odb && \
	  cp $(REVB_SOURCE)/5_route.sdc $(REVB_RESULT)/5_5_revb_in.sdc && \
	  if [ -f $(REVB_SOURCE)/revb_start.txt ]; then cp $(REVB_SOURCE)/revb_start.txt $(REVB_RESULT)/; fi && \
	  TRK_REVB_SPEF_SLOW=$(abspath $(REVB_RC))/parasitics/slow_1p08V_125C.spef \
	  TRK_REVB_SPEF_FAST=$(abspath $(REVB_RC))/parasitics/fast_1p32V_m40C.spef \
	  TRK_REVB_GOALS=$(CURDIR)/$(REVB_GOALS) \
	    $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/$(REVB_SCRIPT) RUN_LOG_NAME_STEM=5_5_revb && \
	  { test -f $(REVB_RESULT)/5_route.odb || test -f $(REVB_RESULT)/met.rpt; } && \
	  mv $(REVB_STAMP).new $(REVB_STAMP); \
	fi

# The stock finishing steps and GDS. A phony target for the same reason as
# eco-final in flow/eco.mk.
revb-final: revb-route
	@if [ -f $(REVB_RESULT)/6_final.gds ] && [ $(REVB_RESULT)/6_final.gds -nt $(REVB_STAMP) ]; then \
	  echo "$(REVB_VARIANT) finish current: keeping $(REVB_RESULT)/6_final.gds"; \
	else \
	  $(REVB_ORFS) do-finish && $(REVB_ORFS) do-gds; \
	fi

revb-finish: revb-final
	$(MAKE) --no-print-directory TRK_RESULT=$(REVB_RESULT) gds-finish
