# ------------------------------------------------------------------
# handoff.mk    Hand-off views of the routed block
# ------------------------------------------------------------------

handoff_dir      := $(flow_build)/handoff
handoff_corners  := SS TT FF
handoff_modes    := func shift
handoff_sessions := handoff-layout $(addprefix handoff-sdc-,$(handoff_modes)) $(addprefix handoff-model-,$(handoff_corners))
handoff_openroad := $(flow_env) $(OPENROAD) -no_init -exit -threads 1
handoff_check     = cd $(flow_root) && $(flow_env) HANDOFF_DIR=$(handoff_dir) HANDOFF_LAYOUT=$(flow_build)/final.odb $(1) \
	$(OPENROAD) -no_init -exit -threads 1 scripts/handoff_check.tcl

.PHONY: handoff handoff-views handoff-check handoff-check-fails $(handoff_sessions)

# Views for the top level, then their read-back check
handoff: final
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

# The views are written afresh from the final files, in six sessions
# of one thread each, four at a time.
handoff-views:
	@for name in final.odb final.gds final.spef; do \
		test -f $(flow_build)/$$name || { echo "handoff: no $(flow_build)/$$name"; exit 1; }; \
	done
	@rm -rf $(handoff_dir) $(flow_build)/handoff_work
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 $(handoff_sessions) || exit 1; \
	echo "handoff $$(( $$(date +%s) - start )) s" >> $(flow_build)/reports/times.txt
	@ls -l $(handoff_dir)

handoff-layout:
	$(call flow_run,handoff_layout,$(handoff_openroad) $(flow_root)/flow/handoff.tcl)

$(addprefix handoff-sdc-,$(handoff_modes)): handoff-sdc-%:
	$(call flow_run,handoff_sdc_$*,HANDOFF_MODE=$* $(handoff_openroad) $(flow_root)/flow/handoff_sdc.tcl)

$(addprefix handoff-model-,$(handoff_corners)): handoff-model-%:
	$(call flow_run,handoff_model_$*,HANDOFF_CORNER=$* $(handoff_openroad) $(flow_root)/flow/handoff_model.tcl)

# Every port of the final netlist against the abstract and the models,
# and each mode's SDC read onto the netlist
handoff-check:
	@mkdir -p $(flow_logs)
	@$(call handoff_check) > $(flow_logs)/handoff_check.log 2>&1; status=$$?; \
	grep "^FAIL \|^abstract pins\|^handoff check" $(flow_logs)/handoff_check.log \
		|| { tail -20 $(flow_logs)/handoff_check.log; status=1; }; \
	exit $$status

# The check must fail on each broken copy of the abstract, and on the
# port named in the case's line '# Fails: PORT' alone
handoff-check-fails:
	@for case in tests/cases/handoff_*.py; do \
		copy=$(flow_build)/handoff_cases/$$(basename $$case .py); mkdir -p $$copy; \
		$$case $(handoff_dir)/sort_slice.lef $$copy/sort_slice.lef || exit 1; \
		if $(call handoff_check,HANDOFF_LEF=$$copy/sort_slice.lef) > $$copy/check.log 2>&1; then \
			echo "$$case: the hand-off check passed a broken abstract"; exit 1; \
		fi; \
		port=$$(sed -n 's/^# Fails: *//p' $$case); \
		grep "^FAIL $$port " $$copy/check.log | sed "s|^|$$case: |" \
			|| { echo "$$case: the check failed, but not on $$port"; tail -5 $$copy/check.log; exit 1; }; \
		! grep "^FAIL " $$copy/check.log | grep -v "^FAIL $$port " > /dev/null || { echo "$$case: other ports failed too"; exit 1; }; \
	done
