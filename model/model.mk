MODEL_OUTPUT := build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
export MODEL_THREADS MODEL_TIME_LIMIT

.PHONY: model model-counterexamples model-fifo-lag

model:
	sh model/check.sh model/replay_protocol.m $(MODEL_OUTPUT)
	sh model/check.sh model/replay_pipeline.m $(MODEL_OUTPUT)

# each run turns one decided rule off and must reproduce its counterexample
model-counterexamples:
	sh model/check.sh model/replay_protocol.m $(MODEL_OUTPUT) \
	  PREDECESSOR_SKIPS_ZERO "ack or nak outside [oldest-1, newest]"
	sh model/check.sh model/replay_protocol.m $(MODEL_OUTPUT) \
	  RING_DISTANCE "ack or nak outside [oldest-1, newest]"
	sh model/check.sh model/replay_protocol.m $(MODEL_OUTPUT) \
	  SELECTIVE_NEEDS_OUTSTANDING "replay reads a released slot"
	sh model/check.sh model/replay_protocol.m $(MODEL_OUTPUT) \
	  REPLAY_SKIPS_RELEASED "replay reads a released slot"
	sh model/check.sh model/replay_pipeline.m $(MODEL_OUTPUT) \
	  SELECTIVE_NEEDS_OUTSTANDING "replay starts a released flit"
	sh model/check.sh model/replay_pipeline.m $(MODEL_OUTPUT) \
	  SKIP_AFTER_ADVANCE "replay pointer stays inside the window"
	sh model/check.sh model/replay_pipeline.m $(MODEL_OUTPUT) \
	  BANK_BY_BEAT_PAIR "bank read and written in one cycle"

model-fifo-lag:
	sh model/check.sh model/replay_pipeline.m $(MODEL_OUTPUT) FIFO_LAG=3
	sh model/check.sh model/replay_pipeline.m $(MODEL_OUTPUT) FIFO_LAG=4
