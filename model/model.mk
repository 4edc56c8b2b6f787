# Murphi models of the frame builder

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_RUN := $(MODEL_DIR)/run_model.sh
PREEMPTION_FAULTS := 1 2 3 4 5 6 7
PIPELINE_FAULTS := 1 2 3 4 5

.PHONY: model model-faults

# Run both models, each must pass within 5 minutes
model:
	$(MODEL_RUN) preemption
	$(MODEL_RUN) segment_pipeline

# Plant each builder fault and show that the models catch it
model-faults:
	for fault in $(PREEMPTION_FAULTS); do $(MODEL_RUN) preemption $$fault || exit 1; done
	for fault in $(PIPELINE_FAULTS); do $(MODEL_RUN) segment_pipeline $$fault || exit 1; done
