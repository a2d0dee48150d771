# ============================================================================
# flow.mk : layout targets through OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

TRK_BUILD  = build/trk
TRK_RESULT = $(TRK_BUILD)/results/ihp-sg13g2/trk/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(TRK_BUILD) \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place floorplan-image flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# A small picture of the floorplan with its ring, macros and grid
floorplan-image: floorplan
	mkdir -p runs
	TRK_ODB=$(TRK_RESULT)/2_floorplan.odb TRK_IMAGE=runs/floorplan.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl

flow-clean:
	$(ORFS) clean_all
