# ============================================================================
# eco.mk : repair stage on the routed database
# ============================================================================
#
# The stage runs flow/eco.tcl in rounds, each on the layout of the round
# before (round 1 on the base flow's) with sign-off's extraction of that
# layout: the buffers and moved cells of a round have no extraction of
# their own when it times them, and their new routes shift their
# neighbours a little (runs r09 to r11). Every round runs the same script
# with the same settings; the stock finishing steps then write its
# 6_final.odb and GDS, and flow/finish_gds.py its seal ring and fill.
#
# Rule that ends the stage: a round first times its source on the
# extraction, and when setup and hold are met at every corner, no core pin
# breaks a slew or capacitance limit and no clock pin is past sign-off's
# clock-pin slew limit, it writes met.rpt and no layout, and the stage
# ends with its source. Otherwise it repairs, and the next round follows,
# up to ECO_ROUNDS. The last round's layout is linked as
# variant "eco", which sign-off and the hand-off read.
#
# A round reruns when the content of its inputs changes (its source's
# routed database and the stage's scripts), not their dates: a fresh
# checkout keeps a finished round. Do not run make -n on these targets:
# their recipes call make, so a dry run executes them.

ECO_ROUNDS  ?= 4
ECO_RESULTS  = $(TRK_BUILD)/results/ihp-sg13g2/$(TRK_DESIGN)

ECO_VARIANT ?= eco1
ECO_FROM    ?= base
ECO_SOURCE   = $(ECO_RESULTS)/$(ECO_FROM)
ECO_RESULT   = $(ECO_RESULTS)/$(ECO_VARIANT)
ECO_RC       = build/signoff/$(ECO_VARIANT)-rc$(TRK_TAG)
ECO_STAMP    = $(ECO_RESULT)/inputs.sha256

# Pinned, since the rounds repeat exactly only at a fixed thread count (run
# r13).
ECO_THREADS ?= 12

# S's rounds load the global routes before the stage, since its third round
# crashed the sizer without them (run r19-relayout). Revision A's rounds,
# built before that, run the stage alone.
ECO_SCRIPT_trk   = flow/eco.tcl
ECO_SCRIPT_trk_s = flow/eco_routes.tcl
ECO_SCRIPT = $(ECO_SCRIPT_$(TRK_DESIGN))

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TRK_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TRK_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-rc eco-route eco-final eco-finish

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

eco: finish
	@from=base; round=1; \
	while [ $$round -le $(ECO_ROUNDS) ]; do \
	  $(MAKE) --no-print-directory eco-route ECO_VARIANT=eco$$round ECO_FROM=$$from || exit 1; \
	  if [ -f $(ECO_RESULTS)/eco$$round/met.rpt ]; then \
	    echo "repair round $$round: $$from meets its targets, the stage ends"; \
	    break; \
	  fi; \
	  $(MAKE) --no-print-directory eco-finish ECO_VARIANT=eco$$round ECO_FROM=$$from || exit 1; \
	  from=eco$$round; \
	  round=$$((round + 1)); \
	done; \
	rm -f $(ECO_RESULTS)/eco && ln -s $$from $(ECO_RESULTS)/eco && \
	echo "repair stage result: $$from (variant eco)"

# ----------------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------------

# Sign-off's extraction of the source layout, at each corner
eco-rc:
	$(SIGNOFF) run $(TRK_SIGNOFF) --only parasitics -D variant=$(ECO_FROM) --out $(ECO_RC)

# The routed round, or its met.rpt, unless its inputs are unchanged
eco-route:
	@mkdir -p $(ECO_RESULT)
	@sha256sum $(sort flow/eco.tcl flow/eco_procs.tcl $(ECO_SCRIPT)) $(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/5_route.sdc | sed 's| build/| |' > $(ECO_STAMP).new
	@if { [ -f $(ECO_RESULT)/5_route.odb ] || [ -f $(ECO_RESULT)/met.rpt ]; } && cmp -s $(ECO_STAMP).new $(ECO_STAMP); then \
	  echo "$(ECO_VARIANT) inputs unchanged: keeping its results"; \
	else \
	  rm -f $(ECO_STAMP) $(ECO_RESULT)/met.rpt $(ECO_RESULT)/5_route.odb $(ECO_RESULT)/6_*; \
	  $(MAKE) --no-print-directory eco-rc ECO_VARIANT=$(ECO_VARIANT) ECO_FROM=$(ECO_FROM) && \
	  cp $(ECO_SOURCE)/5_route.odb $(ECO_RESULT)/5_4_eco_in.odb && \
	  cp $(ECO_SOURCE)/5_route.sdc $(ECO_RESULT)/5_4_eco_in.sdc && \
	  TRK_ECO_SPEF_SLOW=$(CURDIR)/$(ECO_RC)/parasitics/slow_1p08V_125C.spef \
	  TRK_ECO_SPEF_FAST=$(CURDIR)/$(ECO_RC)/parasitics/fast_1p32V_m40C.spef \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco && \
	  { test -f $(ECO_RESULT)/5_route.odb || test -f $(ECO_RESULT)/met.rpt; } && \
	  mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

# The stock finishing steps and GDS on the round. A phony target, not a
# rule for the GDS file: finish.mk's rule for the seal ring and fill names
# that file, and a rule here would send its make back through the base flow.
eco-final: eco-route
	@if [ -f $(ECO_RESULT)/6_final.gds ] && [ $(ECO_RESULT)/6_final.gds -nt $(ECO_STAMP) ]; then \
	  echo "$(ECO_VARIANT) finish current: keeping $(ECO_RESULT)/6_final.gds"; \
	else \
	  $(ECO_ORFS) do-finish && $(ECO_ORFS) do-gds; \
	fi

eco-finish: eco-final
	$(MAKE) --no-print-directory TRK_RESULT=$(ECO_RESULT) gds-finish
