# make -f model/protocol/model.mk model [BROKEN=1]
# BROKEN=1 also runs each broken variant, which must report its error

MODEL_DIR := model/protocol
MODEL_OUT := build/model/protocol
MODEL_TIMEOUT ?= 300
export MODEL_TIMEOUT

RUN := sh $(MODEL_DIR)/run.sh

.PHONY: model model-design model-broken

model: model-design
ifeq ($(BROKEN),1)
model: model-broken
endif

model-design:
	$(RUN) $(MODEL_DIR)/messages.m 0 pass $(MODEL_OUT)

# variant 3 runs without lanes 1 and 2, because its deadlock is found only after the full search
model-broken:
	$(RUN) $(MODEL_DIR)/messages.m 1 'invariant "ownership" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 2 'invariant "order" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 3 'deadlock' $(MODEL_OUT) 's/^  PLAIN_LINES : 1;/  PLAIN_LINES : 0;/'
	$(RUN) $(MODEL_DIR)/messages.m 4 'request without credit' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 5 'invariant "ownership" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 6 'invariant "no line read or held across a fill" failed' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 7 'read data queue overflow' $(MODEL_OUT)
	$(RUN) $(MODEL_DIR)/messages.m 8 'return for an entry that is not waiting' $(MODEL_OUT)
