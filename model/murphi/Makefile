# ==========================================================================
# Makefile    Murphi models of the delay-line rules
# ==========================================================================

BUILD   ?= /tmp/murphi_build
BREAK   ?= 0
LIMIT   ?= 300
MODELS  := dl_segments dl_slots
SOURCE  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

.PHONY: all $(MODELS)

all: $(MODELS)

# BREAK=n breaks one rule in the copy that is checked, see README.rst.
$(MODELS):
	mkdir -p $(BUILD)
	sed 's/^\(  BREAK *: *\)0;/\1$(BREAK);/' $(SOURCE)$@.m > $(BUILD)/$@.m
	rumur --output $(BUILD)/$@.c $(BUILD)/$@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	  tail -n 4 $(BUILD)/$@.log; \
	  grep -q 'No error found' $(BUILD)/$@.log && [ $$status -eq 0 ]
