# ============================================================================
# handoff.mk : hand-off views of trk_chip for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Revision A is the signed-off layout (Makefile). Revision B is the hold and
# transition ECO on it, timed with TRK_REV = B in constraints/trk.sdc.
# Derivative S is a layout of its own at revision B's targets.
HANDOFF_REVS      = A B S
HANDOFF_REV      ?= A
HANDOFF_RESULT_A ?= $(SIGNOFF_RESULT)
HANDOFF_RESULT_B ?= build/trk/results/ihp-sg13g2/trk/revb
HANDOFF_RESULT_S ?= $(S_RESULTS)/eco
HANDOFF_ROOT     ?= build/trk/handoff

# ----------------------------------------------------------------------------
# Settings of one revision
# ----------------------------------------------------------------------------

HANDOFF_RESULT     ?= $(HANDOFF_RESULT_$(HANDOFF_REV))
HANDOFF_OUT        ?= $(HANDOFF_ROOT)/rev$(HANDOFF_REV)
HANDOFF_VIEWS      ?= build/trk/views
HANDOFF_ODB        ?= $(HANDOFF_RESULT)/6_final.odb
HANDOFF_GDS        ?= $(HANDOFF_RESULT)/6_finished.gds
HANDOFF_SDC        ?= constraints/trk.sdc
HANDOFF_LOGS       ?= $(HANDOFF_OUT)/logs
HANDOFF_PARASITICS ?= extract
HANDOFF_JOBS       ?= 4
HANDOFF_THREADS    ?= 1

# The constraints' revision (TRK_REV) of each layout
HANDOFF_TIMING_A = A
HANDOFF_TIMING_B = B
HANDOFF_TIMING_S = B

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

HANDOFF_FILES = $(addprefix $(HANDOFF_OUT)/,trk_chip.gds trk_chip.lef trk_chip.v \
	$(foreach corner,$(HANDOFF_CORNERS),trk_chip_$(corner).spef trk_chip_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),trk_chip_$(mode).sdc))

HANDOFF_OPENROAD = TRK_REV=$(HANDOFF_TIMING_$(HANDOFF_REV)) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
	HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	FLOW_HOME=$(FLOW_HOME) openroad -threads $(HANDOFF_THREADS) -no_init -exit

.PHONY: handoff handoff-files handoff-check

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The final database and GDS have no rule here, so that the hand-off never
# starts the flow. Run `make eco` (revision A) or `make revb` (revision B)
# first.
$(HANDOFF_ODB) $(HANDOFF_GDS):
	@echo "FAIL  handoff: no $@ for revision $(HANDOFF_REV)"
	@exit 1

$(HANDOFF_OUT)/trk_chip.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@

$(HANDOFF_OUT)/trk_chip.lef $(HANDOFF_OUT)/trk_chip.v &: $(HANDOFF_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=views $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/views.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }

# Each corner runs in a session of its own.
$(HANDOFF_OUT)/trk_chip_%.spef $(HANDOFF_OUT)/trk_chip_%.lib: $(HANDOFF_ODB) $(HANDOFF_SDC) flow/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=corner HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/corner_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/corner_$*.log; exit 1; }

$(HANDOFF_OUT)/trk_chip_%.sdc: $(HANDOFF_OUT)/trk_chip_typ.spef $(HANDOFF_ODB) $(HANDOFF_SDC) flow/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=mode HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/mode_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/mode_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# Columns are name, size in bytes and SHA-256, not the sha256sum -c format.
# Hashes alone: awk '{print $3 "  " $1}' manifest.txt | sha256sum -c
HANDOFF_MANIFEST = $(HANDOFF_OUT)/manifest.txt

# view listing, run in the revision folder
HANDOFF_LIST = for file in $(notdir $(HANDOFF_FILES)); do \
	  size=$$(stat -c %s $$file) && hash=$$(sha256sum < $$file) || exit 1; \
	  printf '%-24s %12s  %s\n' $$file $$size $${hash%% *}; \
	done

$(HANDOFF_MANIFEST): $(HANDOFF_FILES)
	cd $(@D) && $(HANDOFF_LIST) > $(@F).partial
	mv $@.partial $@

handoff-files: $(HANDOFF_FILES) $(HANDOFF_MANIFEST)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every file must be there, not empty, and hold its format's top-level
# entry for trk_chip. The manifest must equal a fresh listing of the views,
# line for line.
handoff-check:
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  reference=''; \
	  case $$file in \
	    *.gds)  pattern=''; reference=$(HANDOFF_GDS) ;; \
	    *.lef)  pattern='^MACRO trk_chip$$' ;; \
	    *.v)    pattern='^module trk_chip ' ;; \
	    *.spef) pattern='^\*DESIGN "trk_chip"' ;; \
	    *.lib)  pattern='^ *cell *\( *"?trk_chip"? *\)' ;; \
	    *.sdc)  pattern='^set_propagated_clock ' ;; \
	  esac; \
	  if [ ! -s $$file ]; then \
	    echo "FAIL  $$file is missing or empty"; status=1; \
	  elif [ -n "$$pattern" ] && ! grep -Eq "$$pattern" $$file; then \
	    echo "FAIL  $$file has no line matching $$pattern"; status=1; \
	  elif [ -n "$$reference" ] && ! cmp -s $$file $$reference; then \
	    echo "FAIL  $$file differs from $$reference"; status=1; \
	  else \
	    printf 'PASS  %-40s %12d bytes\n' $$file $$(stat -c %s $$file); \
	  fi; \
	done; \
	if [ ! -f $(HANDOFF_MANIFEST) ]; then \
	  echo "FAIL  $(HANDOFF_MANIFEST) is missing"; status=1; \
	elif ! listing=$$(cd $(HANDOFF_OUT) && $(HANDOFF_LIST)); then \
	  echo "FAIL  the views in $(HANDOFF_OUT) cannot be listed"; status=1; \
	elif ! difference=$$(printf '%s\n' "$$listing" | diff $(HANDOFF_MANIFEST) -); then \
	  echo "FAIL  $(HANDOFF_MANIFEST) differs from the views (< manifest, > views)"; \
	  printf '%s\n' "$$difference" | sed -n 's/^[<>]/      &/p'; status=1; \
	else \
	  printf 'PASS  %-40s %12d views\n' $(HANDOFF_MANIFEST) $(words $(HANDOFF_FILES)); \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Both revisions
# ----------------------------------------------------------------------------

# Each revision is built and checked even when the other fails, and the
# target fails if either did.
handoff:
	@status=0; \
	for rev in $(HANDOFF_REVS); do \
	  $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files \
	    HANDOFF_REV=$$rev HANDOFF_OUT=$(HANDOFF_ROOT)/rev$$rev || status=1; \
	done; \
	for rev in $(HANDOFF_REVS); do \
	  $(MAKE) --no-print-directory handoff-check \
	    HANDOFF_REV=$$rev HANDOFF_OUT=$(HANDOFF_ROOT)/rev$$rev || status=1; \
	done; \
	exit $$status
