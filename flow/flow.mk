# ============================================================================
# flow.mk : layout targets through OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

# The design built: trk (revisions A and B) or trk_s (derivative S), each
# with its own configuration and build folder.
TRK_DESIGN ?= trk
TRK_CONFIG_trk   = flow/config.mk
TRK_CONFIG_trk_s = flow/config_s.mk
TRK_CONFIG = $(TRK_CONFIG_$(TRK_DESIGN))

# S is timed to revision B's targets in every tool, the flow's included.
ifeq ($(TRK_DESIGN),trk_s)
export TRK_REV = B
endif

# Runs repeat exactly only at a fixed thread count: runs r06 and r08 used
# 10 for every stage, and S uses 8, so that it can run beside A's rounds.
NUM_CORES_trk   = 10
NUM_CORES_trk_s = 8
NUM_CORES ?= $(NUM_CORES_$(TRK_DESIGN))

TRK_TAG     = $(patsubst trk%,%,$(TRK_DESIGN))
TRK_SIGNOFF = signoff/$(TRK_DESIGN).toml

TRK_BUILD  = build/$(TRK_DESIGN)
TRK_RESULT = $(TRK_BUILD)/results/ihp-sg13g2/$(TRK_DESIGN)/base
TRK_VIEWS  = $(TRK_BUILD)/views
KIT_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LEF    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

SRAMS       = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LIBS   = $(foreach sram,$(SRAMS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(sram)_$(corner).lib))

# The flow's own makefile names some results only as side effects of a
# stage (2_1_floorplan.sdc beside its database), so it runs serially even
# when the caller runs jobs side by side.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TRK_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TRK_BUILD) \
	NUM_CORES=$(NUM_CORES)

.PHONY: inputs-stamp sram-views synth floorplan place place-gp cts grt route finish layout-image flow-clean

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The kit states the output load limit in farads under a pF unit.
$(TRK_VIEWS)/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' $< > $@

sram-views: $(addprefix $(TRK_VIEWS)/,$(SRAM_LIBS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The stock ABC area script ends with fanout buffering, which put about
# 48,000 single buffers into the netlist that the floorplan then removed.
# Synthesis runs with a scripts folder that swaps in the project's copy
# without that step, so that the netlist counts only the mapped logic.
TRK_SCRIPTS = $(TRK_BUILD)/scripts

$(TRK_SCRIPTS)/abc_area.script: flow/abc_area.script
	mkdir -p $(TRK_SCRIPTS)
	for script in $(FLOW_HOME)/scripts/*; do ln -sfn $$script $(TRK_SCRIPTS)/; done
	rm -f $@
	cp $< $@

# A fresh checkout gives every source a new date, and the flow decides by
# dates. When the content of every input equals that of the last run, the
# results are touched in their old order, so that they count as current.
# Each gets a date of its own, 0.1 ms apart: touched in one burst they
# shared dates, and the next round put them in reverse name order, which
# rebuilt the flow from the tap cells on.
TRK_HOOKS  = abc_area.script config.mk $(notdir $(TRK_CONFIG)) floorplan.tcl macros.tcl rows.tcl pdn.tcl tracks.tcl \
	fastroute.tcl grt_pre.tcl sram_keepout.tcl strip_release.tcl scan_replace.tcl scan_stitch.tcl cts_pre.tcl cts_post.tcl
TRK_INPUTS = $(sort $(wildcard rtl/*.sv constraints/*.sdc design.json) $(addprefix flow/,$(TRK_HOOKS)))
TRK_STAMP  = $(TRK_BUILD)/inputs.sha256

inputs-stamp:
	@mkdir -p $(TRK_BUILD)
	@sha256sum $(TRK_INPUTS) > $(TRK_STAMP).new
	@if [ -d $(TRK_RESULT) ] && cmp -s $(TRK_STAMP).new $(TRK_STAMP); then \
	  echo "flow inputs unchanged: keeping the results in $(TRK_BUILD)"; \
	  find $(TRK_BUILD)/results $(TRK_BUILD)/logs $(TRK_BUILD)/reports $(TRK_BUILD)/objects -mindepth 4 -maxdepth 4 \
	    -printf '%T@ %p\n' 2>/dev/null | sort -k1,1n -k2,2 | cut -d' ' -f2- | \
	    awk -v start=$$(date +%s) '{ printf "%d.%09d %s\n", start, NR * 100000, $$0 }' | \
	    while read -r date file; do touch -h -d @$$date "$$file"; done; \
	fi
	@mv $(TRK_STAMP).new $(TRK_STAMP)

synth: sram-views $(TRK_SCRIPTS)/abc_area.script inputs-stamp
	$(ORFS) SCRIPTS_DIR=$(CURDIR)/$(TRK_SCRIPTS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# The flow through global placement, as CI runs it
place-gp: floorplan
	$(ORFS) $(CURDIR)/$(TRK_RESULT)/3_3_place_gp.odb

cts: place
	$(ORFS) cts

# Global routing alone, to judge congestion before detailed routing
grt: cts
	$(ORFS) $(CURDIR)/$(TRK_RESULT)/5_1_grt.odb

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The signed-off database (TRK_ODB_FINAL, Makefile) once it exists, and
# until then the newest database of the base run
TRK_IMAGE_ODB ?= $(lastword $(wildcard $(addprefix $(TRK_RESULT)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) $(TRK_ODB_FINAL)))
TRK_IMAGE     ?= runs/layout.png

layout-image:
	@test -n "$(TRK_IMAGE_ODB)" || { echo "FAIL  layout-image: no database"; exit 1; }
	mkdir -p $(dir $(TRK_IMAGE))
	TRK_ODB=$(TRK_IMAGE_ODB) TRK_IMAGE=$(TRK_IMAGE) openroad -python -no_init -exit flow/image.py

flow-clean:
	$(ORFS) clean_all
