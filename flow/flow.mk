# ------------------------------------------------------------------
# flow.mk    Implementation stages from synthesis to GDS
# ------------------------------------------------------------------
#
# Each stage is redone when the content of its inputs changes, never
# because of file dates: its stamp file is named by a hash of its own
# scripts and settings and of the stamp before it.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= build/sort_slice
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_RTL     ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD     ?= openroad
SIGNOFF      ?= signoff

flow_root     := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
flow_build    := $(abspath $(FLOW_BUILD))
flow_platform := $(flow_build)/platform/asap7
flow_stamps   := $(flow_build)/stamps
flow_logs     := $(flow_build)/logs
flow_env      := FLOW_BUILD=$(flow_build) PLATFORM_DIR=$(flow_platform) FLOW_HOME=$(FLOW_HOME)
flow_openroad := $(flow_env) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)

# Hash of the named files' contents and of extra words
flow_hash = $(firstword $(shell cd $(flow_root) && { echo '$(2)'; sha256sum $(1); } | sha256sum))

# ------------------------------------------------------------------
# Stage hashes
# ------------------------------------------------------------------

flow_sdc       := constraints/sort_slice_func.sdc constraints/sort_slice_flow.sdc
flow_tools     := $(shell $(OPENROAD) -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
platform_hash  := $(call flow_hash,flow/platform.tcl flow/dont_use.txt $(FLOW_HOME)/platforms/asap7/config.mk,$(flow_tools))
synth_hash     := $(call flow_hash,flow/flow.mk flow/config.mk constraints/sort_slice_func.sdc $(FLOW_RTL),$(platform_hash))
floorplan_hash := $(call flow_hash,flow/floorplan.tcl flow/common.tcl flow/settings.tcl flow/layer_rc.tcl,$(synth_hash))
pdn_hash       := $(call flow_hash,flow/pdn.tcl flow/common.tcl flow/settings.tcl,$(floorplan_hash))
scan_hash      := $(call flow_hash,flow/scan.tcl flow/common.tcl,$(pdn_hash))
place_hash     := $(call flow_hash,flow/place.tcl flow/common.tcl flow/settings.tcl constraints/sort_slice_func.sdc,$(scan_hash) $(FLOW_THREADS))
stitch_hash    := $(call flow_hash,$(wildcard flow/stitch.tcl) flow/common.tcl flow/settings.tcl,$(place_hash))
cts_hash       := $(call flow_hash,flow/cts.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(stitch_hash) $(FLOW_THREADS))
grt_hash       := $(call flow_hash,flow/global_route.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(cts_hash) $(FLOW_THREADS))
route_hash     := $(call flow_hash,flow/detail_route.tcl flow/common.tcl flow/settings.tcl,$(grt_hash))
eco_hash       := $(call flow_hash,flow/eco.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(route_hash))
final_hash     := $(call flow_hash,flow/final.tcl flow/common.tcl flow/settings.tcl $(flow_sdc),$(eco_hash))

platform_stamp  := $(flow_stamps)/platform.$(platform_hash)
synth_stamp     := $(flow_stamps)/synth.$(synth_hash)
floorplan_stamp := $(flow_stamps)/floorplan.$(floorplan_hash)
pdn_stamp       := $(flow_stamps)/pdn.$(pdn_hash)
scan_stamp      := $(flow_stamps)/scan.$(scan_hash)
place_stamp     := $(flow_stamps)/place.$(place_hash)
stitch_stamp    := $(flow_stamps)/stitch.$(stitch_hash)
cts_stamp       := $(flow_stamps)/cts.$(cts_hash)
grt_stamp       := $(flow_stamps)/grt.$(grt_hash)
route_stamp     := $(flow_stamps)/route.$(route_hash)
eco_stamp       := $(flow_stamps)/eco.$(eco_hash)
final_stamp     := $(flow_stamps)/final.$(final_hash)

# Runs one stage, keeps its log and its time, and shows the log's end
# when it fails
define flow_run
	@mkdir -p $(flow_logs) $(flow_stamps) $(flow_build)/reports
	@rm -f $(flow_stamps)/$(1).*
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(flow_logs)/$(1).log 2>&1 || { tail -30 $(flow_logs)/$(1).log; echo "flow: $(1) failed, see $(flow_logs)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(flow_build)/reports/times.txt
endef

.PHONY: platform synth floorplan pdn scan place stitch cts grt route eco final place-check slvt-check check-floorplan check-floorplan-fails

platform:  $(platform_stamp)
synth:     $(synth_stamp)
floorplan: $(floorplan_stamp)
pdn:       $(pdn_stamp)
scan:      $(scan_stamp)
place:     $(place_stamp)
stitch:    $(stitch_stamp)
cts:       $(cts_stamp)
grt:       $(grt_stamp)
route:     $(route_stamp)
eco:       $(eco_stamp)
final:     $(final_stamp)

# ------------------------------------------------------------------
# Technology view
# ------------------------------------------------------------------

$(platform_stamp):
	$(call flow_run,platform,FLOW_HOME=$(FLOW_HOME) tclsh $(flow_root)/flow/platform.tcl $(flow_platform))
	@touch $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Synthesis maps to LVT alone. With every flavour offered, ABC breaks
# ties between cells of equal area by library order, which gave 42%
# RVT and 31% SLVT on this RTL. SLVT is left to timing repair, which
# can spend it where slack needs it, under the 28% cap.
flow_synth_dont_use := *_ASAP7_75t_R *_ASAP7_75t_SL

# ORFS reads the RTL with read_slang. Its abc hangs with a long TMPDIR.
$(synth_stamp): | $(platform_stamp)
	@rm -rf $(flow_build)/orfs
	$(call flow_run,synth,cd $(flow_build) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(flow_root)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(flow_build)/orfs \
		PLATFORM_DIR=$(flow_platform) NUM_CORES=$(FLOW_THREADS) \
		FLOW_RTL="$(addprefix $(flow_root)/,$(FLOW_RTL))" \
		DONT_USE_CELLS="$$(sed -n 's/^DONT_USE_CELLS := //p' $(flow_platform)/dont_use.mk) $(flow_synth_dont_use)" synth)
	@cp $(flow_build)/orfs/results/asap7/sort_slice/base/1_2_yosys.v $(flow_build)/synth.v
	@cp $(flow_build)/orfs/reports/asap7/sort_slice/base/synth_stat.txt $(flow_build)/reports/synth_stat.txt
	@SLVT_INPUT=$(flow_build)/synth.v $(OPENROAD) -no_init -exit $(flow_root)/scripts/slvt_share.tcl > $(flow_build)/reports/slvt_synth.rpt 2>&1 \
		|| { cat $(flow_build)/reports/slvt_synth.rpt; exit 1; }
	@tail -1 $(flow_build)/reports/slvt_synth.rpt
	@touch $@

# ------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------

$(floorplan_stamp): | $(synth_stamp)
	$(call flow_run,floorplan,$(flow_openroad) $(flow_root)/flow/floorplan.tcl)
	@touch $@

$(pdn_stamp): | $(floorplan_stamp)
	$(call flow_run,pdn,$(flow_openroad) $(flow_root)/flow/pdn.tcl)
	@touch $@

$(scan_stamp): | $(pdn_stamp)
	$(call flow_run,scan,$(flow_openroad) $(flow_root)/flow/scan.tcl)
	@touch $@

$(place_stamp): | $(scan_stamp)
	$(call flow_run,place,$(flow_openroad) $(flow_root)/flow/place.tcl)
	@grep -h "^wns\|^tns\|overflow" $(flow_build)/reports/place.rpt
	@touch $@

# The placed database under its own name, for sign-off's early run
$(FLOW_BUILD)/3_place.odb: | $(place_stamp)
	@test -f $@

# Scan chains stitched by placement, 3_place.odb to 3_stitch.odb
$(stitch_stamp): | $(place_stamp)
	@test -f $(flow_root)/flow/stitch.tcl || { echo "flow: stitch needs flow/stitch.tcl"; exit 1; }
	$(call flow_run,stitch,$(flow_openroad) $(flow_root)/flow/stitch.tcl)
	@test -f $(flow_build)/3_stitch.odb || { echo "flow: stitch wrote no 3_stitch.odb"; exit 1; }
	@touch $@

$(cts_stamp): | $(stitch_stamp)
	$(call flow_run,cts,$(flow_openroad) $(flow_root)/flow/cts.tcl)
	@touch $@

$(grt_stamp): | $(cts_stamp)
	$(call flow_run,grt,$(flow_openroad) $(flow_root)/flow/global_route.tcl)
	@touch $@

$(route_stamp): | $(grt_stamp)
	$(call flow_run,route,$(flow_openroad) $(flow_root)/flow/detail_route.tcl)
	@touch $@

# Repair on the extracted routed block, 5_route.odb to 5_eco.odb
$(eco_stamp): | $(route_stamp)
	$(call flow_run,eco,$(flow_openroad) $(flow_root)/flow/eco.tcl)
	@touch $@

$(final_stamp): | $(eco_stamp)
	$(call flow_run,final,$(flow_openroad) $(flow_root)/flow/final.tcl)
	@touch $@

# The files that sign-off reads
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds: | $(final_stamp)
	@test -f $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# These always run: they judge, and build nothing.
place-check: place
	@rm -f $(flow_build)/reports/place_check.rpt
	@status=0; \
	for mode in func shift; do \
		FLOW_MODE=$$mode $(flow_openroad) $(flow_root)/flow/check_sdc.tcl > $(flow_logs)/check_sdc_$$mode.log 2>&1 || status=1; \
	done; \
	$(flow_openroad) $(flow_root)/flow/check_place.tcl > $(flow_logs)/check_place.log 2>&1 || status=1; \
	if [ -s $(flow_build)/reports/place_check.rpt ]; then cat $(flow_build)/reports/place_check.rpt; \
	else echo "place-check: no report, see $(flow_logs)"; status=1; fi; \
	exit $$status

slvt-check: place
	@SLVT_INPUT=$(flow_build)/3_place.odb $(OPENROAD) -no_init -exit $(flow_root)/scripts/slvt_share.tcl

check-floorplan: stitch
	@cd $(flow_root) && $(flow_env) CHECK_DB=$(flow_build)/3_stitch.odb \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(flow_logs)/check_floorplan.log 2>&1; \
	status=$$?; grep "^[A-Z]* \|^floorplan check" $(flow_logs)/check_floorplan.log; exit $$status

# The check must fail on a database that breaks one rule. Each case
# edits a copy of the placed database and names the item that must
# fail in a line '# Fails: ITEM'.
check-floorplan-fails: stitch
	@cd $(flow_root) && for case in tests/cases/floorplan_*.tcl; do \
		copy=$(flow_build)/cases/$$(basename $$case .tcl).odb; mkdir -p $$(dirname $$copy); \
		$(flow_env) CASE_INPUT=$(flow_build)/3_stitch.odb CASE_OUTPUT=$$copy $(OPENROAD) -no_init -exit $$case > $$copy.log 2>&1 \
			|| { cat $$copy.log; exit 1; }; \
		if $(flow_env) CHECK_DB=$$copy $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >> $$copy.log 2>&1; then \
			echo "$$case: the floorplan check passed a broken database"; exit 1; \
		fi; \
		item=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep "^FAIL *$$item " $$copy.log | sed "s|^|$$case: |" \
			|| { echo "$$case: the check failed, but not on $$item"; exit 1; }; \
	done
