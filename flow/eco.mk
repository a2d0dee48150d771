# ============================================================================
# eco.mk : repair stage on the routed database (flow variant "eco")
# ============================================================================
#
# The base flow's routed database, with sign-off's extraction of the base
# layout, goes through flow/eco.tcl; the stock finishing steps then write
# the variant's 6_final.odb and GDS, and flow/finish_gds.py its seal ring
# and fill. Sign-off reads this variant (signoff/trk.toml, variant).
#
# The stage reruns when the content of its inputs changes (the base's routed
# database, its extraction's inputs and the stage's script), not their dates:
# a fresh checkout keeps a finished variant.

ECO_VARIANT = eco
ECO_RESULT  = $(TRK_BUILD)/results/ihp-sg13g2/trk/$(ECO_VARIANT)
ECO_RC      = build/signoff/eco-rc
ECO_STAMP   = $(ECO_RESULT)/inputs.sha256
ECO_THREADS ?= $(NUM_CORES)

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(TRK_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-rc eco-route eco-final eco-finish

# Sign-off's extraction of the base layout, at each corner
eco-rc: finish
	$(SIGNOFF) run signoff/trk.toml --only parasitics -D variant=base --out $(ECO_RC)

# The routed variant, unless its inputs are unchanged
eco-route: finish
	@mkdir -p $(ECO_RESULT)
	@sha256sum flow/eco.tcl flow/eco.mk $(TRK_RESULT)/5_route.odb $(TRK_RESULT)/5_route.sdc | sed 's| build/| |' > $(ECO_STAMP).new
	@if [ -f $(ECO_RESULT)/5_route.odb ] && cmp -s $(ECO_STAMP).new $(ECO_STAMP); then \
	  echo "eco inputs unchanged: keeping $(ECO_RESULT)/5_route.odb"; \
	else \
	  rm -f $(ECO_STAMP) $(ECO_RESULT)/5_route.odb $(ECO_RESULT)/6_*; \
	  $(MAKE) --no-print-directory eco-rc && \
	  cp $(TRK_RESULT)/5_route.odb $(ECO_RESULT)/5_4_eco_in.odb && \
	  cp $(TRK_RESULT)/5_route.sdc $(ECO_RESULT)/5_4_eco_in.sdc && \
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
	  echo "eco finish current: keeping $(ECO_RESULT)/6_final.gds"; \
	else \
	  $(ECO_ORFS) do-finish && $(ECO_ORFS) do-gds; \
	fi

eco-finish: eco-final
	$(MAKE) --no-print-directory TRK_RESULT=$(ECO_RESULT) gds-finish

eco: eco-finish
