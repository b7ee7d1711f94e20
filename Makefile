# ------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the sort slice
# ------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := sort_slice
CONFIG  := signoff/$(DESIGN).toml
BUILD   := build
THREADS ?= 8

.PHONY: all test ci signoff early lock model clean-signoff

all: test

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/test

lock:
	signoff lock

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: test place early check-floorplan

early: $(BUILD)/$(DESIGN)/3_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff: final
	signoff run $(CONFIG) -j $(THREADS)

-include flow/flow.mk
-include model/model.mk
