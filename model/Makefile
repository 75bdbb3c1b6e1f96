# ----------------------------------------------------------------------
# Makefile
# Protocol model checks
# ----------------------------------------------------------------------

RUN := sh ./run.sh

.PHONY: all messages messages-three pipeline alternatives

all: messages messages-three pipeline

messages:
	$(RUN) messages

messages-three:
	BUFFERS=3 $(RUN) messages

pipeline:
	$(RUN) pipeline

# ----------------------------------------------------------------------
# Replaced rules, each of which must give its counterexample
# ----------------------------------------------------------------------

# The commit compare's case needs a commit write that waits two clocks
# behind reads, so that alternative runs at a commit patience of two.

alternatives:
	$(RUN) messages PLAN_FINISH
	$(RUN) messages NO_CAND_MASK
	$(RUN) messages ENGINE_ANY_ORDER
	$(RUN) pipeline PLAN_FINISH
	$(RUN) pipeline NO_LANDING
	PATIENCE=2 $(RUN) pipeline NO_COMMIT_COMPARE
	$(RUN) pipeline NO_FLIGHT_COMPARE
	$(RUN) pipeline NO_READ_MERGE
	$(RUN) pipeline CR_NEEDS_PK
	$(RUN) pipeline NO_LATE_HIT
	$(RUN) pipeline HOLD_IGNORES_NEXT
	$(RUN) pipeline HOLD_WRITES_STORE
	$(RUN) pipeline PLACE_KEEPS_KILLED
	BUFFERS=3 $(RUN) messages PLAN_FINISH
	BUFFERS=3 $(RUN) messages NO_CAND_MASK
	BUFFERS=3 $(RUN) messages ENGINE_ANY_ORDER
	BUFFERS=3 $(RUN) messages NARROW_BUFFER
