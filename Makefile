# ------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the sort slice
# ------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := sort_slice
CONFIG  := signoff/$(DESIGN).toml
BUILD   := build
THREADS ?= 8

.PHONY: all test ci ci-flow signoff early lock xcheck xcheck-fails

all: test

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/test

lock:
	signoff lock

# No control output may be unknown after reset (Icarus, four states)
xcheck:
	scripts/xcheck.sh --out $(BUILD)/xcheck

# The X check must fail on a control register left without reset
xcheck-fails:
	! scripts/xcheck.sh --fault tests/cases/xcheck_fault.patch --out $(BUILD)/xcheck_fault

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: test xcheck xcheck-fails ci-flow

# Placement checks fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-flow: place place-check early check-floorplan check-floorplan-fails

early: $(BUILD)/$(DESIGN)/3_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff:
	signoff run $(CONFIG) -j $(THREADS)

-include flow/flow.mk
-include model/model.mk

# ------------------------------------------------------------------
# Pictures for the run records
# ------------------------------------------------------------------

# Reduced copies of the flow's own pictures, committed under runs/
runs-pictures:
	convert $(BUILD)/$(DESIGN)/images/place.png -resize 600x600 -colors 64 runs/place.png
	convert $(BUILD)/$(DESIGN)/images/floorplan.png -resize 600x600 -colors 64 runs/floorplan.png
