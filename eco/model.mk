ECO_MODEL_SOURCE := $(ECO_SRC)/model/murphi
ECO_MODEL_BUILD := $(ECO_DIR)/model

.PHONY: eco-model $(addprefix eco-model-,$(MODEL_NAMES))

# MODEL_NAMES comes from model/murphi/model.mk, which must be read first, so an empty list fails here.
eco-model: $(addprefix eco-model-,$(MODEL_NAMES))
	@test -n "$^" || { echo "eco-model: no models are named"; exit 1; }

# the copy's design.json is written after the patches, so it dates every file of the copy
$(ECO_MODEL_BUILD)/%.c: $(ECO_SRC)/design.json
	mkdir -p $(ECO_MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $(ECO_MODEL_SOURCE)/$*.m

$(ECO_MODEL_BUILD)/%.verifier: $(ECO_MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(addprefix eco-model-,$(MODEL_NAMES)): eco-model-%: $(ECO_MODEL_BUILD)/%.verifier
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(ECO_MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "No error found|error\(s\) found|failed|states," $(ECO_MODEL_BUILD)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(ECO_MODEL_BUILD)/$*.log
