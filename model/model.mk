# ------------------------------------------------------------------
# model.mk    Murphi and Python models of the gather path
# ------------------------------------------------------------------

MODEL_BUILD   := build/models
MODEL_THREADS := 2
MODEL_CC      := cc -O2 -mcx16 -pthread
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS)

.PHONY: model model-tools model-ownership model-scheduler model-variants model-python

model: model-ownership model-scheduler model-variants

model-tools:
	mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	rumur --version

# ------------------------------------------------------------------
# Checked protocol, which must pass
# ------------------------------------------------------------------

define model_check
model-$(1): model-tools
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c formal/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	/usr/bin/time -f "$(1) wall %e s" $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	    || (tail -n 60 $(MODEL_BUILD)/$(1).log; exit 1)
	grep -E "cover|No error|states, " $(MODEL_BUILD)/$(1).log
	tail -n 1 $(MODEL_BUILD)/$(1).log
endef

$(eval $(call model_check,ownership))
$(eval $(call model_check,scheduler))

# ------------------------------------------------------------------
# Rule variants, each of which must fail with its own message
# ------------------------------------------------------------------

# The variant's constant is set true in a copy of the model. The sed is
# checked, so a renamed constant fails instead of passing unchanged.
define model_variant
model-variants: model-$(1)-$(2)
.PHONY: model-$(1)-$(2)
model-$(1)-$(2): model-tools
	sed 's/^\(  $(2) *:\) false;/\1 true;/' formal/$(1).m > $(MODEL_BUILD)/$(1)-$(2).m
	grep -q '^  $(2) *: true;' $(MODEL_BUILD)/$(1)-$(2).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1)-$(2).c $(MODEL_BUILD)/$(1)-$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1)-$(2) $(MODEL_BUILD)/$(1)-$(2).c
	! $(MODEL_BUILD)/$(1)-$(2) > $(MODEL_BUILD)/$(1)-$(2).log 2>&1
	grep -q '$(3)' $(MODEL_BUILD)/$(1)-$(2).log
	grep -E "$(3)|states, " $(MODEL_BUILD)/$(1)-$(2).log
endef

$(eval $(call model_variant,ownership,ANY_FULL_INDEX_HALF,region holds another column))
$(eval $(call model_variant,ownership,GATE_ON_PREVIOUS_BATCH,deadlock))
$(eval $(call model_variant,scheduler,EARLY_REGION_FREE,payload write over a word not yet read))
$(eval $(call model_variant,scheduler,INSERT_WITHOUT_SLOT,reorder slot allocated while occupied))
$(eval $(call model_variant,scheduler,PICK_BY_BANK_ONLY,two reads for one lane))

# ------------------------------------------------------------------
# Python models
# ------------------------------------------------------------------

# The reference model's wrong expectation must be reported as a failure.
model-python:
	mkdir -p $(MODEL_BUILD)
	python3 model/reference.py
	! python3 model/reference.py --bad-expectation > $(MODEL_BUILD)/reference-bad.log
	grep "^FAIL check_long_group_sorted_by_suffix" $(MODEL_BUILD)/reference-bad.log
	grep " passed, 1 failed$$" $(MODEL_BUILD)/reference-bad.log
	python3 model/gather_model.py --slots 32 --seed 1 --limit 1300
	python3 model/gather_model.py --slots 32 --seed 1 --pick bank
	python3 model/gather_model.py --slots 16 --seed 1
