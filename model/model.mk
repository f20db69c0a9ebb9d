# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_RUN = sh model/run_model.sh

# Run the models, then their seeded faults
.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	$(MODEL_RUN) protocol model/phe_protocol.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) pass
	$(MODEL_RUN) pipeline model/phe_slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) pass
	$(MODEL_RUN) pipeline_three model/phe_slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) pass \
	  LINES=3 ENTRIES=3 SINGLE_INPUT=1 CHECK_DRAIN=0 PROMPT_GRANT=1
	$(MODEL_RUN) protocol_no_rule_h model/phe_protocol.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) \
	  "two writers of one line" FAULT=1
	$(MODEL_RUN) protocol_demand_passes_snoop model/phe_protocol.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) \
	  "two writers of one line" FAULT=2
	$(MODEL_RUN) protocol_no_stale_flag model/phe_protocol.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) \
	  "stale line returned as a normal hit" FAULT=3
	$(MODEL_RUN) pipeline_live_compare model/phe_slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) \
	  "hit vectors one-hot" FAULT=2
	$(MODEL_RUN) pipeline_early_return_request model/phe_slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) \
	  "return grant without a line ready" LINES=3 ENTRIES=3 SINGLE_INPUT=1 FAULT=1
	$(MODEL_RUN) pipeline_held_return_request model/phe_slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_SECONDS) \
	  "return request late for a line read" FAULT=3
