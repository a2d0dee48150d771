# ============================================================================
# checks.mk : own layout checks on the flow's databases
# ============================================================================

CHECK_RESULTS  ?= build/trk/results/ihp-sg13g2/trk/base
CHECK_STAGES   ?= 3_3_place_gp 3_place 4_cts 5_route 6_final
CHECK_OPENROAD ?= openroad -no_init -exit

# Stages written before the scan chains are stitched. The floorplan check
# skips the chains there and says so.
CHECK_UNSTITCHED ?=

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
	    $(CHECK_OPENROAD) flow/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

check-holdbuf:
	HOLDBUF_ODB=$(CHECK_RESULTS)/6_final.odb $(CHECK_OPENROAD) flow/check_holdbuf.tcl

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
