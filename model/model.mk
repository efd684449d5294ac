MODEL_BUILD ?= build/model
MODEL_CC ?= cc
RUMUR ?= rumur

.PHONY: model model-sequencing model-slice-pipeline

model: model-sequencing model-slice-pipeline

$(MODEL_BUILD):
	mkdir -p $@

# the liveness property replaces rumur's deadlock check here
$(MODEL_BUILD)/sequencing: model/sequencing.m | $(MODEL_BUILD)
	$(RUMUR) --threads 4 --deadlock-detection off --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/slice_pipeline: model/slice_pipeline.m | $(MODEL_BUILD)
	$(RUMUR) --threads 4 --deadlock-detection stuttering --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

model-sequencing: $(MODEL_BUILD)/sequencing
	$< > $(MODEL_BUILD)/sequencing.log 2>&1 || { tail -40 $(MODEL_BUILD)/sequencing.log; exit 1; }
	grep -A5 '^Status' $(MODEL_BUILD)/sequencing.log
	grep -q 'No error found' $(MODEL_BUILD)/sequencing.log

model-slice-pipeline: $(MODEL_BUILD)/slice_pipeline
	$< > $(MODEL_BUILD)/slice_pipeline.log 2>&1 || { tail -40 $(MODEL_BUILD)/slice_pipeline.log; exit 1; }
	grep -A5 '^Status' $(MODEL_BUILD)/slice_pipeline.log
	grep -q 'No error found' $(MODEL_BUILD)/slice_pipeline.log
