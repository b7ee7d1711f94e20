# ------------------------------------------------------------------
# reset.mk    Release 1.3 reset handshakes on release 1.2
# ------------------------------------------------------------------
#
# Release 1.2's patches and two more are applied to a copy under
# build/reset/src, which is synthesized with release 1.0's settings for
# the equivalence check. The ECO script edits release 1.2's final
# database, and release 1.0's final stage fills the block and writes its
# GDS, netlist and parasitics.

RESET_BUILD   ?= $(BUILD)/reset
RESET_CONFIG  := signoff/$(DESIGN)_reset.toml
RESET_PATCHES := $(POWER_PATCHES) eco/reset.patch eco/reset_tb.patch

reset_src      := $(RESET_BUILD)/src
reset_flow     := $(RESET_BUILD)/$(DESIGN)
reset_abs      := $(abspath $(reset_flow))
reset_platform := $(reset_abs)/platform/asap7
reset_env      := FLOW_BUILD=$(reset_abs) PLATFORM_DIR=$(reset_platform) FLOW_HOME=$(FLOW_HOME) \
	ECO_START=$(power_abs)/final.odb ECO_RELEASE=$(power_abs)
reset_openroad := $(reset_env) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)

# The ECO stage is redone when its scripts, release 1.2's script whose
# steps it runs, the flow's settings or release 1.2's final stage hash
# change, and the final stage after it
reset_layout_hash  := $(call flow_hash,eco/reset_gates.tcl eco/macro_gates.tcl eco/report_status.tcl eco/route_changed.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(power_final_hash) $(FLOW_THREADS))
reset_final_hash   := $(call flow_hash,flow/final.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(reset_layout_hash))
reset_layout_stamp := $(reset_abs)/stamps/reset_layout.$(reset_layout_hash)
reset_final_stamp  := $(reset_abs)/stamps/reset_final.$(reset_final_hash)

define reset_run
	@mkdir -p $(reset_abs)/logs $(reset_abs)/stamps $(reset_abs)/reports
	@rm -f $(reset_abs)/stamps/$(1).*
	@echo "reset: $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(reset_abs)/logs/$(1).log 2>&1 || { tail -30 $(reset_abs)/logs/$(1).log; echo "reset: $(1) failed, see $(reset_abs)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(reset_abs)/reports/times.txt
endef

.PHONY: reset-source reset-synth reset-layout reset-final reset-test reset-handoff signoff-1.3

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

reset-source:
	@rm -rf $(reset_src).new
	@mkdir -p $(reset_src).new $(reset_src)
	@cp -r rtl tb $(reset_src).new/
	@for patch in $(RESET_PATCHES); do \
		patch -s -p1 -d $(reset_src).new < $$patch || { echo "reset: $$patch does not apply"; exit 1; }; \
	done
	@find $(reset_src).new -name '*.orig' -delete
	@rsync -rc --delete $(reset_src).new/ $(reset_src)/
	@rm -rf $(reset_src).new

# ------------------------------------------------------------------
# Resynthesis with release 1.0's settings
# ------------------------------------------------------------------

reset-synth: reset-source
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(reset_flow) \
		FLOW_RTL="$$(ls $(reset_src)/rtl/*_pkg.sv | tr '\n' ' ')$$(ls $(reset_src)/rtl/*.sv | grep -v '_pkg\.sv$$' | tr '\n' ' ')"

# ------------------------------------------------------------------
# ECO on release 1.2's routed block
# ------------------------------------------------------------------

reset-layout: $(reset_layout_stamp)

$(reset_layout_stamp): | $(power_final_stamp)
	@$(MAKE) --no-print-directory reset-synth
	$(call reset_run,reset_layout,$(reset_openroad) $(flow_root)/eco/reset_gates.tcl)
	@touch $@

reset-final: $(reset_final_stamp)

$(reset_final_stamp): | $(reset_layout_stamp)
	$(call reset_run,reset_final,$(reset_openroad) $(flow_root)/flow/final.tcl)
	@touch $@

reset-handoff: reset-final
	@$(MAKE) --no-print-directory handoff-views handoff-check FLOW_BUILD=$(reset_flow)

# ------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------

reset-test: reset-source
	signoff run $(RESET_CONFIG) --only design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/reset_test

# The reset handshake run on release 1.2's RTL must end in BENCH FAIL
# for each of the five handshakes. Its failing lines are kept in
# runs_fail/reset_handshakes.log, and a bench that is not built fails
# the target.
reset_runs_fail := $(RESET_BUILD)/runs_fail
reset_handshakes := run_ready load_ready suffix_rsp_ready suffix_req_valid gather_valid

.PHONY: reset-runs-fail

reset-runs-fail: power-source reset-source
	@mkdir -p $(reset_runs_fail); \
	scripts/bench_run.sh --design eco/design_reset_fail.json --test reset_handshakes \
		--out $(reset_runs_fail)/bench > $(reset_runs_fail)/bench_run.log 2>&1; \
	if [ $$? -eq 2 ]; then \
		tail -5 $(reset_runs_fail)/bench_run.log; \
		echo "reset: the bench was not built on release 1.2's RTL, see $(reset_runs_fail)/bench_run.log"; \
		exit 1; \
	fi; \
	grep "^BENCH FAIL" $(reset_runs_fail)/bench/reset_handshakes.log > $(reset_runs_fail)/reset_handshakes.log; \
	status=0; \
	grep -qx "RUN FAIL reset_handshakes" $(reset_runs_fail)/bench_run.log \
		|| { echo "reset: the run passed on release 1.2's RTL"; status=1; }; \
	for signal in $(reset_handshakes); do \
		if grep -qw "$$signal" $(reset_runs_fail)/reset_handshakes.log; then \
			echo "FAIL as expected: $$signal"; \
			grep -m 1 -w "$$signal" $(reset_runs_fail)/reset_handshakes.log | sed 's/^/    /'; \
		else \
			echo "no BENCH FAIL on release 1.2's RTL: $$signal"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Sign-off of release 1.3
# ------------------------------------------------------------------

# The whole sign-off run on the block, then the project's own checks on
# it. The slack check judges the global route, which the ECO does not
# redo, so it stays with release 1.0.
reset_own_checks := reset-xcheck reset-xcheck-fails reset-wrap-test reset-runs-fail reset-scan-shift \
	reset-scan-shift-fails reset-slvt-final reset-check-floorplan reset-clock-check reset-clock-check-fails \
	reset-handoff reset-handoff-check-fails

.PHONY: $(reset_own_checks)

signoff-1.3: reset-source reset-final
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run $(RESET_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN)_reset $(SIGNOFF_ARGS) || status=1; \
	for check in $(reset_own_checks); do \
		echo "own check: $$check"; \
		$(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 \
			&& echo "PASS $$check" || { echo "FAIL $$check, see $(BUILD)/signoff/$$check.log"; status=1; }; \
	done; \
	exit $$status

reset-xcheck: reset-source
	scripts/xcheck.sh --design eco/design_reset.json --out $(RESET_BUILD)/xcheck

reset-xcheck-fails: reset-source
	! scripts/xcheck.sh --design eco/design_reset.json --fault tests/cases/xcheck_fault.patch --out $(RESET_BUILD)/xcheck_fault

reset-wrap-test: reset-source
	scripts/wrap_test.sh --design eco/design_reset.json --out $(RESET_BUILD)/wrap

reset-scan-shift: reset-final
	scripts/scan_shift.sh --netlist $(reset_flow)/final.v --chains $(reset_flow)/reports/scan_chains.rpt \
		--out $(RESET_BUILD)/scan_shift

reset-scan-shift-fails: reset-final
	@$(MAKE) --no-print-directory scan-shift-fails BUILD=$(RESET_BUILD)

reset-slvt-final: reset-final
	SLVT_INPUT=$(reset_flow)/final.odb $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

reset-check-floorplan: reset-final
	@$(reset_env) CHECK_DB=$(reset_abs)/final.odb CHECK_PLACED=$(abspath $(FLOW_BUILD))/3_stitch.odb \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(reset_abs)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep "^[A-Z]* \|^floorplan check" $(reset_abs)/logs/check_floorplan.log; exit $$status

reset-clock-check: reset-final
	@$(MAKE) --no-print-directory clock-check CHECK_BUILD=$(reset_flow)

reset-clock-check-fails: reset-final
	@$(MAKE) --no-print-directory clock-check-fails CHECK_BUILD=$(reset_flow)

reset-handoff-check-fails: reset-handoff
	@$(MAKE) --no-print-directory handoff-check-fails FLOW_BUILD=$(reset_flow)

# ------------------------------------------------------------------
# Picture for the run record
# ------------------------------------------------------------------

.PHONY: reset-picture

# The handshake gates with a white frame round each, committed as
# runs/reset_region.png
reset-picture: reset-final
	ECO_DB=$(reset_flow)/final.odb ECO_CHANGE=$(reset_flow)/reports/eco_change.rpt \
		ECO_PICTURE=$(reset_abs)/images/reset_region.png ECO_FRAMES=$(reset_abs)/images/reset_frames.mvg \
		$(OPENROAD) -no_init -exit eco/eco_picture.tcl
	@frames=(); while read -r frame; do frames+=(-draw "$$frame"); done < $(reset_abs)/images/reset_frames.mvg; \
	convert $(reset_abs)/images/reset_region.png -fill none -stroke white -strokewidth 4 \
		"$${frames[@]}" -colors 128 runs/reset_region.png
