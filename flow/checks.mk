# ============================================================================
# checks.mk : own layout checks on the flow's databases
# ============================================================================

CHECK_RESULTS  ?= $(TRK_RESULT)
CHECK_STAGES   ?= 3_3_place_gp 3_place 4_cts 5_route 6_final
CHECK_OPENROAD ?= openroad -no_init -exit

# Stages written before the scan chains are stitched. The floorplan check
# skips the chains there and says so.
CHECK_UNSTITCHED ?=

# Each design's starting utilization range, in percent, and the settings
# that its floorplan check reads (S's configuration adds to revision A's)
CHECK_UTIL_trk      = 55.0 57.0
CHECK_UTIL_trk_s    = 68.0 72.0
CHECK_SETTINGS_trk   = flow/config.mk
CHECK_SETTINGS_trk_s = flow/config.mk flow/config_s.mk

.PHONY: check-floorplan check-holdbuf revb-candidates wdata-slack

# ----------------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------------

# The first stage named must exist, and every later one present is checked
# too.
check-floorplan:
	@test -f $(CHECK_RESULTS)/$(firstword $(CHECK_STAGES)).odb || { echo "FAIL  no $(CHECK_RESULTS)/$(firstword $(CHECK_STAGES)).odb"; exit 1; }
	@status=0; \
	for stage in $(CHECK_STAGES); do \
	  test -f $(CHECK_RESULTS)/$$stage.odb || continue; \
	  unstitched=0; \
	  for early in $(CHECK_UNSTITCHED); do test $$early = $$stage && unstitched=1; done; \
	  CHECK_ODB=$(CHECK_RESULTS)/$$stage.odb CHECK_BEFORE_STITCH=$$unstitched \
	  CHECK_CONFIG="$(CHECK_SETTINGS_$(TRK_DESIGN))" \
	  CHECK_UTIL_MIN=$(word 1,$(CHECK_UTIL_$(TRK_DESIGN))) CHECK_UTIL_MAX=$(word 2,$(CHECK_UTIL_$(TRK_DESIGN))) \
	    $(CHECK_OPENROAD) flow/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------

# The cap has no default and must be given (DENSITY_CAP=0.70). Regions are
# name y_min y_max triples in um, columns the two x bounds of the spine.
DENSITY_STAGE   ?= 3_place
DENSITY_CAP     ?=
DENSITY_REGIONS ?=
DENSITY_COLUMNS ?=

.PHONY: check-density

check-density:
	DENSITY_ODB=$(CHECK_RESULTS)/$(DENSITY_STAGE).odb DENSITY_CAP="$(DENSITY_CAP)" \
	  DENSITY_REGIONS="$(DENSITY_REGIONS)" DENSITY_COLUMNS="$(DENSITY_COLUMNS)" \
	  $(CHECK_OPENROAD) flow/density_near.tcl

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# S counts its hold buffers after the clock tree's repair too (4_cts).
HOLDBUF_STAGE ?= 6_final

check-holdbuf:
	HOLDBUF_ODB=$(CHECK_RESULTS)/$(HOLDBUF_STAGE).odb $(CHECK_OPENROAD) flow/check_holdbuf.tcl

revb-candidates:
	REVB_ODB=$(CHECK_RESULTS)/6_final.odb REVB_SPEF=$(CHECK_RESULTS)/6_final.spef \
	  $(CHECK_OPENROAD) flow/revb_candidates.tcl

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

# Write-data paths into the SRAMs on a whole run's extraction
WDATA_SIGNOFF ?= build/signoff/trk

wdata-slack:
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  SIGNOFF_OUT=$(WDATA_SIGNOFF) CORNER=$$corner $(CHECK_OPENROAD) flow/wdata_slack.tcl || exit 1; \
	done

# Worst paths of a whole run, a reading for its record. Each case is
# mode:corner:delay, and the run's own SPEF is always named, so that the
# script never falls back to estimated parasitics.
WORST_SIGNOFF ?= build/signoff/trk
WORST_REV     ?= A
WORST_COUNT   ?= 5
WORST_CASES   ?= func:slow_1p08V_125C:max func:fast_1p32V_m40C:min shift:slow_1p08V_125C:max shift:fast_1p32V_m40C:min

.PHONY: worst-paths

worst-paths:
	@for case in $(WORST_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  SIGNOFF_OUT=$(WORST_SIGNOFF) ODB=$(WORST_SIGNOFF)/layout/final.odb SPEF=$(WORST_SIGNOFF)/parasitics/$$2.spef \
	  MODE=$$1 CORNER=$$2 DELAY=$$3 REV=$(WORST_REV) COUNT=$(WORST_COUNT) \
	    $(CHECK_OPENROAD) flow/worst_paths.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Routing congestion
# ----------------------------------------------------------------------------

# Global-routing usage per gcell from a fresh global route with the flow's
# settings, summed over the signal layers and on the worst layer
CONGESTION_ODB   ?= $(CHECK_RESULTS)/5_1_grt.odb
CONGESTION_IMAGE ?= runs/$(TRK_DESIGN)-congestion.png

.PHONY: congestion-map

congestion-map:
	@mkdir -p $(dir $(CONGESTION_IMAGE)); table=$$(mktemp); \
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_TABLE=$$table CONGESTION_CONFIG="$(CHECK_SETTINGS_$(TRK_DESIGN))" \
	  $(CHECK_OPENROAD) flow/congestion_map.tcl && \
	CONGESTION_TABLE=$$table CONGESTION_IMAGE=$(CONGESTION_IMAGE) CONGESTION_WORST_IMAGE=$(CONGESTION_IMAGE:.png=-worst.png) \
	  $(PYTHON) flow/congestion_image.py; \
	status=$$?; rm -f $$table; exit $$status
