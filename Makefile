# ------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the sort slice
# ------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := sort_slice
CONFIG  := signoff/$(DESIGN).toml
BUILD   := build
THREADS ?= 8

.PHONY: all test ci ci-flow signoff signoff-1.0 slvt-final slvt-fails early lock xcheck xcheck-fails eco-hold

all: test

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/test

lock:
	signoff lock

# No control output may be unknown after reset (Icarus, four states)
XCHECK_DESIGN ?= design.json

xcheck:
	scripts/xcheck.sh --design $(XCHECK_DESIGN) --out $(BUILD)/xcheck

# The X check must fail on a control register left without reset
xcheck-fails:
	! scripts/xcheck.sh --design $(XCHECK_DESIGN) --fault tests/cases/xcheck_fault.patch --out $(BUILD)/xcheck_fault

.PHONY: wrap-test wrap-test-fails

# Batch numbers wrap from 65,535 to 0 with suffix requests in flight
# (Verilator, about two minutes, outside CI)
wrap-test:
	scripts/wrap_test.sh --out $(BUILD)/wrap

# The wrap run must fail on a copy whose batch counter wraps at 65,535,
# and on the batch number of a suffix request
wrap-test-fails:
	@scripts/wrap_test.sh --fault tests/cases/wrap_fault.patch --out $(BUILD)/wrap_fault; status=$$?; \
	if [ $$status -eq 0 ]; then echo "wrap-test-fails: the wrap run passed the faulty counter"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "wrap-test-fails: the faulty copy did not build"; exit 1; fi; \
	grep -q "^BENCH FAIL .* names batch 0$$" $(BUILD)/wrap_fault/run.log \
		|| { echo "wrap-test-fails: the run failed, but not on a request's batch number"; exit 1; }; \
	echo "wrap-test-fails: the wrap run failed as planted"

.PHONY: scan-shift scan-shift-fails

SCAN_NETLIST ?= $(BUILD)/$(DESIGN)/final.v
SCAN_CHAINS  ?= $(dir $(SCAN_NETLIST))reports/scan_chains.rpt

# Every scan chain shifts its own pattern from scan_in to scan_out (Icarus, four states)
scan-shift:
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(BUILD)/scan_shift

# The shift check must fail on each broken copy of the netlist, and on
# the chain named in the case's line '# Fails: chain N' alone
scan-shift-fails:
	@for case in tests/cases/scan_*.py; do \
		name=$$(basename $$case .py); copy=$(BUILD)/scan_shift_cases/$$name; mkdir -p $$copy; \
		$$case $(SCAN_NETLIST) $(basename $(SCAN_CHAINS)).order $$copy/netlist.v || exit 1; \
		if scripts/scan_shift.sh --netlist $$copy/netlist.v --chains $(SCAN_CHAINS) --out $$copy/run > $$copy/run.log 2>&1; then \
			echo "$$case: the shift check passed a broken netlist"; exit 1; \
		fi; \
		chain=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep "^FAIL " $$copy/run.log | sed "s|^|$$case: |"; \
		grep -q "^FAIL $$chain:" $$copy/run.log || { echo "$$case: the check failed, but not on $$chain"; tail -5 $$copy/run.log; exit 1; }; \
		! grep "^FAIL " $$copy/run.log | grep -v "^FAIL $$chain:" > /dev/null || { echo "$$case: other chains failed too"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: test xcheck xcheck-fails wrap-test wrap-test-fails ci-flow

# Placement checks fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-flow: place place-check early check-floorplan check-floorplan-fails

early: $(BUILD)/$(DESIGN)/3_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Release 1.0 to GDS, the release 1.1 ECO on its database, the release
# 1.2 ECO on release 1.1's and the release 1.3 ECO on release 1.2's,
# then the four sign-offs side by side, four jobs each. All run to the
# end, and the target fails if any failed.
SIGNOFF_JOBS ?= $(THREADS)

signoff:
	@$(MAKE) --no-print-directory final || exit 1
	@$(MAKE) --no-print-directory eco-final power-final reset-final || exit 1
	@mkdir -p $(BUILD)/signoff; status=0; pids=(); \
	for release in 1.0 1.1 1.2 1.3; do \
		$(MAKE) --no-print-directory signoff-$$release SIGNOFF_JOBS=4 > $(BUILD)/signoff/signoff-$$release.log 2>&1 & pids+=($$!); \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	cat $(BUILD)/signoff/signoff-1.0.log $(BUILD)/signoff/signoff-1.1.log $(BUILD)/signoff/signoff-1.2.log \
		$(BUILD)/signoff/signoff-1.3.log; \
	exit $$status

# The flow to GDS, the whole sign-off run, then the project's own checks
# for what sign-off does not measure. Every step runs even after an
# earlier one fails, and the target fails if any did.
own_checks := xcheck xcheck-fails scan-shift scan-shift-fails slvt-final slvt-fails \
	check-floorplan check-floorplan-fails rc-check rc-check-fails \
	slack-check slack-check-fails margin-check margin-check-fails \
	clock-check clock-check-fails handoff handoff-check-fails

signoff-1.0: final
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(own_checks); do \
		echo "own check: $$check"; \
		$(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 \
			&& echo "PASS $$check" || { echo "FAIL $$check, see $(BUILD)/signoff/$$check.log"; status=1; }; \
	done; \
	exit $$status

# Hold repair on the extracted routed block, with an incremental route
# of the touched nets, into 5_eco.odb in place of the eco stage's copy.
# Outside the default flow: its detailed route visits every tile and
# takes as long as the first route.
eco-hold: route
	cd $(BUILD)/$(DESIGN) && FLOW_BUILD=$$PWD PLATFORM_DIR=$$PWD/platform/asap7 FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit -threads $(THREADS) $(CURDIR)/flow/eco_hold.tcl > logs/eco_hold.log 2>&1 \
		|| { tail -30 logs/eco_hold.log; exit 1; }

# SLVT share of the routed block
slvt-final: final
	SLVT_INPUT=$(BUILD)/$(DESIGN)/final.odb openroad -no_init -exit scripts/slvt_share.tcl

# The share check must fail on a netlist over the cap
slvt-fails:
	! SLVT_INPUT=tests/cases/slvt_heavy.v openroad -no_init -exit scripts/slvt_share.tcl

-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/power.mk
-include eco/reset.mk

# ------------------------------------------------------------------
# Pictures for the run records
# ------------------------------------------------------------------

# Reduced copies of the flow's own pictures, committed under runs/
runs-pictures:
	convert $(BUILD)/$(DESIGN)/images/place.png -resize 600x600 -colors 64 runs/place.png
	convert $(BUILD)/$(DESIGN)/images/floorplan.png -resize 600x600 -colors 64 runs/floorplan.png
	convert $(BUILD)/$(DESIGN)/images/cts.png -resize 600x600 -colors 64 runs/cts.png
	convert $(BUILD)/$(DESIGN)/images/final.png -resize 700x700 -colors 64 runs/final.png
	UNIT_DB=$(BUILD)/$(DESIGN)/3_place.odb UNIT_CSV=$(BUILD)/$(DESIGN)/reports/unit_cells.csv \
		openroad -no_init -exit scripts/unit_cells.tcl
	python3 scripts/unit_picture.py $(BUILD)/$(DESIGN)/reports/unit_cells.csv runs/place_units.png --size 700
