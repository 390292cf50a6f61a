# make -f model/protocol/model.mk model [BROKEN=1]
# BROKEN=1 also runs each broken variant, which must report its error

MODEL_DIR := model/protocol
MODEL_OUT := build/model/protocol
MODEL_TIMEOUT ?= 300
export MODEL_TIMEOUT

RUN := sh $(MODEL_DIR)/run.sh
EARLY_NEXT := s/^  EARLY_NEXT : false;/  EARLY_NEXT : true;/;s/^  PLAIN_LINES : 1;/  PLAIN_LINES : 0;/
THREE_TILES := s/^  TILES : 2;/  TILES : 3;/;s/^  CHOICES : (BANKS + 1) \* (BANKS + 1);/  CHOICES : (BANKS + 1) * (BANKS + 1) * (BANKS + 1);/;s/^  LATENCY_BOUND : 5;/  LATENCY_BOUND : 7;/

.PHONY: model model-design model-broken

model: model-design
ifeq ($(BROKEN),1)
model: model-broken
endif

# the early next-stream request runs with lane 0 alone, because with lanes 1 and 2 it passes five minutes
model-design:
	$(RUN) $(MODEL_DIR)/messages.m 0 pass $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 0 pass $(MODEL_OUT)/early_next '$(EARLY_NEXT)'
	$(RUN) $(MODEL_DIR)/pipeline.m 0 pass $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 0 pass $(MODEL_OUT)/three_tiles '$(THREE_TILES)'

# messages variant 3 runs without lanes 1 and 2, because its deadlock is found only after the full search.
# pipeline variants 1 and 3 pass at this size, and the pipeline bound of 4 must fail
model-broken:
	$(RUN) $(MODEL_DIR)/messages.m 1 'invariant "ownership" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 2 'invariant "order" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 3 'deadlock' $(MODEL_OUT) 's/^  PLAIN_LINES : 1;/  PLAIN_LINES : 0;/'
	$(RUN) $(MODEL_DIR)/messages.m 4 'request without credit' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 5 'invariant "ownership" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 6 'invariant "no line read or held across a fill" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 7 'read data queue overflow' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 8 'return for an entry that is not waiting' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 1 pass $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 2 'uncontended line missed its latency' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 3 pass $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 4 'invariant "one credit per tile and bank" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 5 'read data queue overflow' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/pipeline.m 0 'line not returned within the latency bound' $(MODEL_OUT)/bound_4 's/^  LATENCY_BOUND : 5;/  LATENCY_BOUND : 4;/'
