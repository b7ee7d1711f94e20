# ------------------------------------------------------------------
# checks.mk    Layer RC, slack, stage margin and clock tree checks
# ------------------------------------------------------------------

CHECK_BUILD    ?= build/sort_slice
CHECK_PLACE    ?= $(CHECK_BUILD)/3_place.odb
CHECK_CTS      ?= $(CHECK_BUILD)/4_cts.odb
CHECK_GRT      ?= $(CHECK_BUILD)/5_grt.odb
CHECK_ROUTED   ?= $(firstword $(wildcard $(CHECK_BUILD)/final.odb $(CHECK_BUILD)/6_final.odb) $(CHECK_BUILD)/final.odb)
CHECK_REPORTS  ?= $(CHECK_BUILD)/reports
CHECK_PLATFORM ?= $(CHECK_BUILD)/platform/asap7
CHECK_OUT      ?= $(CHECK_BUILD)/checks
CHECK_THREADS  ?= 4
CHECK_SETTINGS ?= flow/settings.tcl

check_out      := $(abspath $(CHECK_OUT))
check_rcx      := $(check_out)/rcx
check_logs     := $(check_out)/logs
check_openroad := FLOW_BUILD=$(check_out) PLATFORM_DIR=$(abspath $(CHECK_PLATFORM)) \
	openroad -no_init -exit -threads $(CHECK_THREADS)

# Runs an OpenROAD script into a log, and shows the log's end when it
# fails
define check_run
	$(check_openroad) $(1) > $(check_logs)/$(2).log 2>&1 \
		|| { tail -20 $(check_logs)/$(2).log; echo "checks: $(1) failed, see $(check_logs)/$(2).log"; exit 1; }
endef

# Runs a judging command, keeps its report and passes on its status
define check_judge
	mkdir -p $(check_out); $(1) > $(check_out)/$(2).rpt 2>&1; status=$$?; cat $(check_out)/$(2).rpt; exit $$status
endef

.PHONY: layer-rc rc-check rc-check-fails slack-check slack-check-fails slack-correlation \
	margin-check margin-check-fails clock-check clock-check-fails FORCE

# ------------------------------------------------------------------
# Extraction of the routed block
# ------------------------------------------------------------------

# The extraction is shared by the checks and redone when the routed
# database is newer or another one is named.
$(check_rcx)/source: FORCE
	@mkdir -p $(@D) $(check_logs)
	@echo '$(abspath $(CHECK_ROUTED))' | cmp -s - $@ || echo '$(abspath $(CHECK_ROUTED))' > $@

$(check_rcx)/nets.csv: $(CHECK_ROUTED) $(check_rcx)/source scripts/correlate_extract.tcl
	@echo "checks: extracting $(CHECK_ROUTED)"
	@CHECK_DB=$(CHECK_ROUTED) CHECK_OUT=$(check_rcx) $(call check_run,scripts/correlate_extract.tcl,extract)

$(check_out)/slacks_routed.txt: $(check_rcx)/nets.csv scripts/correlate_slacks.tcl
	@CHECK_DB=$(CHECK_ROUTED) CHECK_SPEF=$(check_rcx)/extracted.spef CHECK_STAGE=routed CHECK_OUT=$@ \
		$(call check_run,scripts/correlate_slacks.tcl,slacks_routed)

# ------------------------------------------------------------------
# Layer RC
# ------------------------------------------------------------------

# Writes flow/layer_rc.tcl from the routed block
layer-rc: $(check_rcx)/nets.csv
	python3 scripts/correlate_rc.py --nets $< --platform-rc $(CHECK_PLATFORM)/setRC.tcl \
		--database $(CHECK_ROUTED) --output flow/layer_rc.tcl

rc-check: $(check_rcx)/nets.csv
	@CHECK_DB=$(CHECK_ROUTED) CHECK_RC= CHECK_OUT=$(check_out)/flow_rc.csv $(call check_run,scripts/correlate_layer_rc.tcl,flow_rc)
	@$(call check_judge,python3 scripts/rc_check.py --nets $< --flow-rc $(check_out)/flow_rc.csv,rc_check)

# Each case is a layer RC file, sourced in place of the flow's, that
# must fail on the layer named in its line '# Fails: LAYER'
rc-check-fails: $(check_rcx)/nets.csv
	@mkdir -p $(check_out)/cases
	@for case in tests/cases/rc_*.tcl; do \
		name=$(check_out)/cases/$$(basename $$case .tcl); \
		CHECK_DB=$(CHECK_ROUTED) CHECK_RC=$$case CHECK_OUT=$$name.csv $(check_openroad) scripts/correlate_layer_rc.tcl > $$name.log 2>&1 \
			|| { tail -20 $$name.log; exit 1; }; \
		if python3 scripts/rc_check.py --nets $< --flow-rc $$name.csv > $$name.rpt 2>&1; then \
			echo "$$case: the layer RC check passed a bad layer RC"; exit 1; \
		fi; \
		item=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep "^FAIL *$$item " $$name.rpt | sed "s|^|$$case: |" \
			|| { echo "$$case: the check failed, but not on $$item"; cat $$name.rpt; exit 1; }; \
	done

# ------------------------------------------------------------------
# Global route against extracted slack
# ------------------------------------------------------------------

slack-check: $(check_out)/slacks_routed.txt
	@CHECK_DB=$(CHECK_GRT) CHECK_RC= CHECK_STAGE=grt CHECK_OUT=$(check_out)/slacks_grt.txt \
		$(call check_run,scripts/correlate_slacks.tcl,slacks_grt)
	@$(call check_judge,python3 scripts/slack_check.py --estimate $(check_out)/slacks_grt.txt --extracted $< \
		--endpoints 500 --limit 40,slack_check)

# Each case is a layer RC file for the global-route estimate that must
# fail on the item named in its line '# Fails: ITEM'
slack-check-fails: $(check_out)/slacks_routed.txt
	@mkdir -p $(check_out)/cases
	@for case in tests/cases/slack_*.tcl; do \
		name=$(check_out)/cases/$$(basename $$case .tcl); \
		CHECK_DB=$(CHECK_GRT) CHECK_RC=$$case CHECK_STAGE=grt CHECK_OUT=$$name.txt \
			$(check_openroad) scripts/correlate_slacks.tcl > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
		if python3 scripts/slack_check.py --estimate $$name.txt --extracted $< --endpoints 500 --limit 40 > $$name.rpt 2>&1; then \
			echo "$$case: the slack check passed a bad estimate"; exit 1; \
		fi; \
		item=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep -m 3 "^FAIL *$$item " $$name.rpt | sed "s|^|$$case: |" \
			|| { echo "$$case: the check failed, but not on $$item"; cat $$name.rpt; exit 1; }; \
	done

# Each stage's estimate against the extracted routed block, for the
# stage margins. It judges nothing.
slack-correlation: $(check_out)/slacks_routed.txt
	@for stage in place cts grt; do \
		case $$stage in place) db=$(CHECK_PLACE);; cts) db=$(CHECK_CTS);; grt) db=$(CHECK_GRT);; esac; \
		CHECK_DB=$$db CHECK_RC= CHECK_STAGE=$$stage CHECK_OUT=$(check_out)/slacks_$$stage.txt \
			$(check_openroad) scripts/correlate_slacks.tcl > $(check_logs)/slacks_$$stage.log 2>&1 \
			|| { tail -20 $(check_logs)/slacks_$$stage.log; exit 1; }; \
		python3 scripts/slack_check.py --estimate $(check_out)/slacks_$$stage.txt --extracted $< --endpoints 500 \
			| tee $(check_out)/correlation_$$stage.rpt || exit 1; \
		echo; \
	done

# ------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------

margin-check:
	@$(call check_judge,tclsh scripts/margin_check.tcl $(CHECK_SETTINGS) $(CHECK_REPORTS),margin_check)

# Each case edits a copy of the stage reports and must fail on the
# stage named in its line '# Fails: STAGE'
margin-check-fails:
	@mkdir -p $(check_out)/cases
	@for case in tests/cases/margin_*.tcl; do \
		name=$(check_out)/cases/$$(basename $$case .tcl); rm -rf $$name; \
		CASE_INPUT=$(CHECK_REPORTS) CASE_OUTPUT=$$name tclsh $$case || exit 1; \
		if tclsh scripts/margin_check.tcl $(CHECK_SETTINGS) $$name > $$name.rpt 2>&1; then \
			echo "$$case: the margin check passed a missed margin"; exit 1; \
		fi; \
		item=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep "^FAIL *$$item " $$name.rpt | sed "s|^|$$case: |" \
			|| { echo "$$case: the check failed, but not on $$item"; cat $$name.rpt; exit 1; }; \
	done

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

clock-check: $(check_rcx)/nets.csv
	@mkdir -p $(check_logs)
	@CHECK_DB=$(CHECK_ROUTED) CHECK_SPEF=$(check_rcx)/extracted.spef \
		$(check_openroad) scripts/clock_check.tcl > $(check_logs)/clock_check.log 2>&1; status=$$?; \
	grep -A 20 "^ *clock corner" $(check_logs)/clock_check.log > $(check_out)/clock_check.rpt \
		|| { tail -20 $(check_logs)/clock_check.log; echo "checks: no clock figures, see $(check_logs)/clock_check.log"; exit 1; }; \
	cat $(check_out)/clock_check.rpt; exit $$status

# Each case edits a copy of the routed database, whose wires and so
# whose extraction stay as they were, and must fail on the clock named
# in its line '# Fails: CLOCK'
clock-check-fails: $(check_rcx)/nets.csv
	@mkdir -p $(check_out)/cases
	@for case in tests/cases/clock_*.tcl; do \
		name=$(check_out)/cases/$$(basename $$case .tcl); \
		CASE_INPUT=$(CHECK_ROUTED) CASE_OUTPUT=$$name.odb openroad -no_init -exit $$case > $$name.log 2>&1 \
			|| { tail -20 $$name.log; exit 1; }; \
		if CHECK_DB=$$name.odb CHECK_SPEF=$(check_rcx)/extracted.spef \
			$(check_openroad) scripts/clock_check.tcl > $$name.rpt 2>&1; then \
			echo "$$case: the clock check passed a bad tree"; exit 1; \
		fi; \
		item=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep "^FAIL *$$item " $$name.rpt | sed "s|^|$$case: |" \
			|| { echo "$$case: the check failed, but not on $$item"; tail -20 $$name.rpt; exit 1; }; \
	done
