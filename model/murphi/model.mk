# Murphi models of the mirror engine

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := mirror_messages hazard_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Generate each verifier in C
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier, keep the full log, show its verdict
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model $*: running"
	@$< --color=never > $@.part 2>&1; status=$$?; \
	  grep -A3 "error trace for\|^Status" $@.part | grep -v '^--$$'; \
	  grep "states, " $@.part; \
	  if [ $$status -ne 0 ]; then echo "model $*: FAIL"; exit 1; fi
	@mv $@.part $@
	@echo "model $*: pass"
