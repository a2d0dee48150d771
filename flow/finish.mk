# ============================================================================
# finish.mk : seal ring and density fill on the final GDS
# ============================================================================

TRK_RESULT     ?= build/trk/results/ihp-sg13g2/trk/base
FINISH_THREADS ?= 4
KIT_KLAYOUT     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds-finish

# The kit's PCell library loads only with its technology and KLAYOUT_PATH.
$(TRK_RESULT)/6_finished.gds: $(TRK_RESULT)/6_final.gds flow/finish_gds.py
	test -d $(KIT_KLAYOUT)/tech
	rm -f $@ $@.partial.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/finish_gds.py \
		-rd input=$< -rd output=$@.partial.gds -rd threads=$(FINISH_THREADS)
	mv $@.partial.gds $@

gds-finish: $(TRK_RESULT)/6_finished.gds
