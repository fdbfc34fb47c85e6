# ============================================================================
# model.mk : Murphi checks of the link protocol and sender pipeline
# ============================================================================

MODEL_RUN     := model/murphi/run.sh
MODEL_LINK    := model/murphi/link_protocol.m
MODEL_PIPE    := model/murphi/sender_pipeline.m
MODEL_BUILD   ?= build/model
MODEL_LIMIT   ?= 300
MODEL_THREADS ?= 4

export MODEL_BUILD MODEL_LIMIT MODEL_THREADS

# ---------------------------------------------------------------- link configurations
# Each fault class runs on its own, because all of them together exceed
# the time limit. Progress is proved in the smallest one only.
LINK_SAFETY   := PROGRESS=false
LINK_RETRAIN  := $(LINK_SAFETY) RESETS=false FAILOVER=false
LINK_RESET    := $(LINK_SAFETY) LOSS=false DUPLICATES=false RETRAIN=false FAILOVER=false
LINK_FAILOVER := $(LINK_SAFETY) LOSS=false DUPLICATES=false RETRAIN=false RESETS=false
LINK_PROGRESS := PROGRESS=true DUPLICATES=false RETRAIN=false RESETS=false FAILOVER=false

# ---------------------------------------------------------------- planted faults
# A receiver that takes the flit before E again, and a pipe that keeps data
# flits issued in the cycle of a rewind, must both be reported.
PLANT_DUPLICATE := "/  if d = 0 then/  if d = 0 | d = SEQ_MOD - 1 then/"
PLANT_REWIND    := "/ | (rewind_q & pipe_data);/;/"

.PHONY: model model-link model-pipeline model-planted

model: model-link model-pipeline model-planted

model-link:
	$(MODEL_RUN) link_retrain $(MODEL_LINK) pass $(LINK_RETRAIN)
	$(MODEL_RUN) link_reset $(MODEL_LINK) pass $(LINK_RESET)
	$(MODEL_RUN) link_failover $(MODEL_LINK) pass $(LINK_FAILOVER)
	$(MODEL_RUN) link_progress $(MODEL_LINK) pass $(LINK_PROGRESS)

model-pipeline:
	$(MODEL_RUN) pipeline $(MODEL_PIPE) pass

# The short reset is a known failure of the specification as written: a
# reset shorter than the link round trip lets an old SYNC_ACK complete the
# new exchange.
model-planted:
	$(MODEL_RUN) planted_duplicate $(MODEL_LINK) "protocol error on a stream that was not adopted" \
	  $(LINK_RETRAIN) $(PLANT_DUPLICATE)
	$(MODEL_RUN) planted_rewind $(MODEL_PIPE) "data flit sent ahead of the resend point" \
	  $(PLANT_REWIND)
	$(MODEL_RUN) short_reset $(MODEL_LINK) "replay entry released before the peer applied it" \
	  $(LINK_RESET) LONG_RESET=false
