# Murphi models of the mirror engine

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := mirror_messages mirror_steady hazard_pipeline

# The steady configuration of the message model: three LBAs, so that the window
# takes a new position while the older copy writes, one command and one medium error
MODEL_STEADY := LBAS=3 COMMANDS=1 MEDIUM_ERRORS=1

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Write the steady configuration from the message model, and fail on a constant it lacks
$(MODEL_BUILD)/mirror_steady.m: $(MODEL_SOURCE)/mirror_messages.m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $< $@.part
	@for setting in $(MODEL_STEADY); do \
	  name=$${setting%=*}; \
	  value=$${setting#*=}; \
	  if ! grep -q "^  $$name: [0-9]*;$$" $@.part; then echo "model: no constant $$name"; exit 1; fi; \
	  sed -i "s/^  $$name: [0-9]*;$$/  $$name: $$value;/" $@.part; \
	  echo "model mirror_steady: $$name = $$value"; \
	done
	mv $@.part $@

$(MODEL_BUILD)/mirror_steady.c: $(MODEL_BUILD)/mirror_steady.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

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
