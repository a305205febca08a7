# Model checks of the deskew protocol and the read pipeline, run outside CI.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur

.PHONY: model model-self-test
.SECONDARY:
model: model-self-test $(MODEL_BUILD)/deskew.log $(MODEL_BUILD)/read_pipeline.log

model-self-test:
	python3 model/dsirx_model.py --self-test

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, or runs past the time limit, fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "states, .* rules fired" $@
