# ------------------------------------------------------------------
# power.mk    Release 1.2 macro clock gates on release 1.1
# ------------------------------------------------------------------
#
# Release 1.1's patches and a third one are applied to a copy under
# build/power/src, which is synthesized with release 1.0's settings for
# the equivalence check. The ECO script edits release 1.1's final
# database, and release 1.0's final stage fills the block and writes its
# GDS, netlist and parasitics.

POWER_BUILD   ?= $(BUILD)/power
POWER_CONFIG  := signoff/$(DESIGN)_power.toml
POWER_PATCHES := $(ECO_PATCHES) eco/power.patch

power_src      := $(POWER_BUILD)/src
power_flow     := $(POWER_BUILD)/$(DESIGN)
power_abs      := $(abspath $(power_flow))
power_platform := $(power_abs)/platform/asap7
power_env      := FLOW_BUILD=$(power_abs) PLATFORM_DIR=$(power_platform) FLOW_HOME=$(FLOW_HOME) \
	ECO_START=$(eco_abs)/final.odb ECO_RELEASE=$(eco_abs)
power_openroad := $(power_env) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)

# The ECO stage is redone when its scripts, the flow's settings or
# release 1.1's final stage hash change, and the final stage after it
power_layout_hash  := $(call flow_hash,eco/macro_gates.tcl eco/report_status.tcl eco/route_changed.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(eco_final_hash) $(FLOW_THREADS))
power_final_hash   := $(call flow_hash,flow/final.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(power_layout_hash))
power_layout_stamp := $(power_abs)/stamps/power_layout.$(power_layout_hash)
power_final_stamp  := $(power_abs)/stamps/power_final.$(power_final_hash)

define power_run
	@mkdir -p $(power_abs)/logs $(power_abs)/stamps $(power_abs)/reports
	@rm -f $(power_abs)/stamps/$(1).*
	@echo "power: $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(power_abs)/logs/$(1).log 2>&1 || { tail -30 $(power_abs)/logs/$(1).log; echo "power: $(1) failed, see $(power_abs)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(power_abs)/reports/times.txt
endef

.PHONY: power-source power-synth power-layout power-final power-test power-handoff signoff-1.2

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

power-source:
	@rm -rf $(power_src).new
	@mkdir -p $(power_src).new $(power_src)
	@cp -r rtl tb $(power_src).new/
	@for patch in $(POWER_PATCHES); do \
		patch -s -p1 -d $(power_src).new < $$patch || { echo "power: $$patch does not apply"; exit 1; }; \
	done
	@find $(power_src).new -name '*.orig' -delete
	@rsync -rc --delete $(power_src).new/ $(power_src)/
	@rm -rf $(power_src).new

# ------------------------------------------------------------------
# Resynthesis with release 1.0's settings
# ------------------------------------------------------------------

power-synth: power-source
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(power_flow) \
		FLOW_RTL="$$(ls $(power_src)/rtl/*_pkg.sv | tr '\n' ' ')$$(ls $(power_src)/rtl/*.sv | grep -v '_pkg\.sv$$' | tr '\n' ' ')"

# ------------------------------------------------------------------
# ECO on release 1.1's routed block
# ------------------------------------------------------------------

power-layout: $(power_layout_stamp)

$(power_layout_stamp): | $(eco_final_stamp)
	@$(MAKE) --no-print-directory power-synth
	$(call power_run,power_layout,$(power_openroad) $(flow_root)/eco/macro_gates.tcl)
	@touch $@

power-final: $(power_final_stamp)

$(power_final_stamp): | $(power_layout_stamp)
	$(call power_run,power_final,$(power_openroad) $(flow_root)/flow/final.tcl)
	@touch $@

power-handoff: power-final
	@$(MAKE) --no-print-directory handoff-views handoff-check FLOW_BUILD=$(power_flow)

# ------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------

power-test: power-source
	signoff run $(POWER_CONFIG) --only design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/power_test

# ------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------

# The whole sign-off run on the block, then the project's own checks on
# it. The slack check judges the global route, which the ECO does not
# redo, so it stays with release 1.0.
power_own_checks := power-xcheck power-xcheck-fails power-wrap-test power-scan-shift power-scan-shift-fails \
	power-slvt-final power-check-floorplan power-clock-check power-clock-check-fails power-handoff \
	power-handoff-check-fails

.PHONY: $(power_own_checks)

signoff-1.2: power-source power-final
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run $(POWER_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN)_power $(SIGNOFF_ARGS) || status=1; \
	for check in $(power_own_checks); do \
		echo "own check: $$check"; \
		$(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 \
			&& echo "PASS $$check" || { echo "FAIL $$check, see $(BUILD)/signoff/$$check.log"; status=1; }; \
	done; \
	exit $$status

power-xcheck: power-source
	scripts/xcheck.sh --design eco/design_power.json --out $(POWER_BUILD)/xcheck

power-xcheck-fails: power-source
	! scripts/xcheck.sh --design eco/design_power.json --fault tests/cases/xcheck_fault.patch --out $(POWER_BUILD)/xcheck_fault

power-wrap-test: power-source
	scripts/wrap_test.sh --design eco/design_power.json --out $(POWER_BUILD)/wrap

power-scan-shift: power-final
	scripts/scan_shift.sh --netlist $(power_flow)/final.v --chains $(power_flow)/reports/scan_chains.rpt \
		--out $(POWER_BUILD)/scan_shift

power-scan-shift-fails: power-final
	@$(MAKE) --no-print-directory scan-shift-fails BUILD=$(POWER_BUILD)

power-slvt-final: power-final
	SLVT_INPUT=$(power_flow)/final.odb $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

power-check-floorplan: power-final
	@$(power_env) CHECK_DB=$(power_abs)/final.odb CHECK_PLACED=$(abspath $(FLOW_BUILD))/3_stitch.odb \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(power_abs)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep "^[A-Z]* \|^floorplan check" $(power_abs)/logs/check_floorplan.log; exit $$status

power-clock-check: power-final
	@$(MAKE) --no-print-directory clock-check CHECK_BUILD=$(power_flow)

power-clock-check-fails: power-final
	@$(MAKE) --no-print-directory clock-check-fails CHECK_BUILD=$(power_flow)

power-handoff-check-fails: power-handoff
	@$(MAKE) --no-print-directory handoff-check-fails FLOW_BUILD=$(power_flow)

# ------------------------------------------------------------------
# Picture for the run record
# ------------------------------------------------------------------

.PHONY: power-picture

# The gated macros' clock pins with a white frame round each gate,
# committed as runs/power_region.png
power-picture: power-final
	ECO_DB=$(power_flow)/final.odb ECO_CHANGE=$(power_flow)/reports/eco_change.rpt \
		ECO_PICTURE=$(power_abs)/images/power_region.png ECO_FRAMES=$(power_abs)/images/power_frames.mvg \
		$(OPENROAD) -no_init -exit eco/eco_picture.tcl
	@frames=(); while read -r frame; do frames+=(-draw "$$frame"); done < $(power_abs)/images/power_frames.mvg; \
	convert $(power_abs)/images/power_region.png -fill none -stroke white -strokewidth 4 \
		"$${frames[@]}" -colors 128 runs/power_region.png
