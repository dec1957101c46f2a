# MODELS
# Every model/*.m is checked. A verifier exits non-zero on an error, a deadlock, an unproved
# liveness property or a cover that was never hit.
MODEL_SOURCES := $(wildcard model/*.m)
MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4

.PHONY: model model-seeded $(MODEL_NAMES:%=model-%) $(MODEL_NAMES:%=model-seeded-%)

model: $(MODEL_NAMES:%=model-%)
	python3 model/throughput.py

$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	$< | tee $(MODEL_BUILD)/$*.log

# SEEDED FAULTS
# A model names its seeded faults BUG_* and picks one with BUG. Each must make its model fail.
$(MODEL_NAMES:%=model-seeded-%): model-seeded-%: model/%.m
	@mkdir -p $(MODEL_BUILD)/seeded
	@faults=$$(sed -n 's/^ *BUG_[A-Z_]*: *\([0-9]*\);.*/\1/p' $<); \
	if [ -z "$$faults" ]; then echo "$*: no seeded faults"; exit 1; fi; \
	for fault in $$faults; do \
	  copy=$(MODEL_BUILD)/seeded/$*_$$fault; \
	  sed "s/^\( *\)BUG: 0;/\1BUG: $$fault;/" $< > $$copy.m; \
	  grep -q "BUG: $$fault;" $$copy.m || { echo "$*: no line 'BUG: 0;' to change"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$copy.c $$copy.m || exit 1; \
	  cc -O2 -mcx16 -o $$copy $$copy.c -lpthread || exit 1; \
	  if $$copy > $$copy.log 2>&1; then echo "$*: seeded fault $$fault passed"; exit 1; fi; \
	  echo "$*: seeded fault $$fault fails as it must: $$(grep -m1 -A2 'error trace for' $$copy.log | tail -1 | tr -d '\t')"; \
	done

model-seeded: $(MODEL_NAMES:%=model-seeded-%)
