# ============================================================================
# eco.mk : repair rounds on the routed database (flow variants eco to eco4)
# ============================================================================
#
# A round takes a routed variant (its source) with sign-off's extraction of
# its final layout through flow/eco.tcl; the stock finishing steps then
# write the new variant's 6_final.odb and GDS, and flow/finish_gds.py its
# seal ring and fill. Round 1 repairs the base flow's layout (variant eco),
# each later round the result of the one before on a fresh extraction: the
# buffers and moved cells of a round have no extraction of their own when
# it times them, and their new routes shift their neighbours a little (run
# r09: hold 0.18 ns worse than the stage's own figure; run r10: after
# round 2 three setup endpoints, one SRAM read pin's load and one SRAM
# input's slew were left, which round 3 repaired, while setup moved to
# -0.066 ns on another loop-unit path, run r11). Sign-off reads the last
# round (signoff/trk.toml, variant). Do not run make -n on these targets:
# their recipes call make, so a dry run executes them.
#
# A round reruns when the content of its inputs changes (its source's
# routed database and the stage's script), not their dates: a fresh
# checkout keeps a finished variant.

ECO_VARIANT ?= eco
ECO_FROM_eco  = base
ECO_FROM_eco2 = eco
ECO_FROM_eco3 = eco2
ECO_FROM_eco4 = eco3
ECO_FROM      = $(ECO_FROM_$(ECO_VARIANT))

# From round 4 on, the buffers of setup paths under the margin that drive
# long nets are sized up before the timer's setup repair (flow/eco.tcl).
ECO_PATH_BUFFERS_eco4 = 1
ECO_PATH_BUFFERS      = $(if $(ECO_PATH_BUFFERS_$(ECO_VARIANT)),1,0)
ECO_SOURCE   = $(TRK_BUILD)/results/ihp-sg13g2/trk/$(ECO_FROM)
ECO_RESULT   = $(TRK_BUILD)/results/ihp-sg13g2/trk/$(ECO_VARIANT)
ECO_RC       = build/signoff/$(ECO_VARIANT)-rc
ECO_STAMP    = $(ECO_RESULT)/inputs.sha256
# Pinned, since the rounds repeat exactly only at a fixed thread count (run
# r10 and r11 used 12).
ECO_THREADS ?= 12

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(TRK_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco2 eco3 eco4 eco-source eco-rc eco-route eco-final eco-finish

# The source of the round: the base flow's layout, or round 1's
ifeq ($(ECO_FROM),base)
eco-source: finish
else
eco-source:
	$(MAKE) --no-print-directory eco-finish ECO_VARIANT=$(ECO_FROM)
endif

# Sign-off's extraction of the source layout, at each corner
eco-rc: eco-source
	$(SIGNOFF) run signoff/trk.toml --only parasitics -D variant=$(ECO_FROM) --out $(ECO_RC)

# The routed variant, unless its inputs are unchanged
eco-route: eco-source
	@mkdir -p $(ECO_RESULT)
	@{ sha256sum flow/eco.tcl $(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/5_route.sdc | sed 's| build/| |'; \
	  if [ $(ECO_PATH_BUFFERS) = 1 ]; then echo 'TRK_ECO_PATH_BUFFERS=1'; fi; } > $(ECO_STAMP).new
	@if [ -f $(ECO_RESULT)/5_route.odb ] && cmp -s $(ECO_STAMP).new $(ECO_STAMP); then \
	  echo "$(ECO_VARIANT) inputs unchanged: keeping $(ECO_RESULT)/5_route.odb"; \
	else \
	  rm -f $(ECO_STAMP) $(ECO_RESULT)/5_route.odb $(ECO_RESULT)/6_*; \
	  $(MAKE) --no-print-directory eco-rc ECO_VARIANT=$(ECO_VARIANT) && \
	  cp $(ECO_SOURCE)/5_route.odb $(ECO_RESULT)/5_4_eco_in.odb && \
	  cp $(ECO_SOURCE)/5_route.sdc $(ECO_RESULT)/5_4_eco_in.sdc && \
	  TRK_ECO_PATH_BUFFERS=$(ECO_PATH_BUFFERS) \
	  TRK_ECO_SPEF_SLOW=$(CURDIR)/$(ECO_RC)/parasitics/slow_1p08V_125C.spef \
	  TRK_ECO_SPEF_FAST=$(CURDIR)/$(ECO_RC)/parasitics/fast_1p32V_m40C.spef \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  test -f $(ECO_RESULT)/5_route.odb && \
	  mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

# The stock finishing steps and GDS on the variant. A phony target, not a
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

# Round 1 on the base layout, each later round on the one before
eco eco2 eco3 eco4:
	$(MAKE) --no-print-directory eco-finish ECO_VARIANT=$@
