RUMUR ?= rumur
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
WORK ?= ../build/model

RUNS := queue_protocol queue_protocol_two_sq completion_pipeline

.PHONY: all tool clean $(RUNS)

all: $(RUNS)

tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(WORK):
	mkdir -p $@

# SECOND SIZE OF THE MESSAGE MODEL

# Two SQs on one port with one tag, so that later fetched entries are dropped.
$(WORK)/queue_protocol_two_sq.m: queue_protocol.m | $(WORK)
	sed -e 's/^  SQ_COUNT: 1;$$/  SQ_COUNT: 2;/' -e 's/^  TAG_COUNT: 2;$$/  TAG_COUNT: 1;/' $< > $@
	grep -q '^  SQ_COUNT: 2;$$' $@
	grep -q '^  TAG_COUNT: 1;$$' $@

$(WORK)/queue_protocol.m $(WORK)/completion_pipeline.m: $(WORK)/%.m: %.m | $(WORK)
	cp $< $@

# BUILD AND RUN

$(WORK)/%.c: $(WORK)/%.m | tool
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(WORK)/%.verifier: $(WORK)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(RUNS): %: $(WORK)/%.verifier
	@echo "== $@"
	@status=0; timeout $(TIME_LIMIT) $< > $(WORK)/$@.log 2>&1 || status=$$?; \
	grep -A2 '^State Space Explored' $(WORK)/$@.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$@: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(WORK)/$@.log; then \
	  grep -m1 -E 'Assertion failed|invariant .* failed|liveness property|deadlock|read of undefined' $(WORK)/$@.log; \
	  echo "$@: FAILED, trace in $(WORK)/$@.log"; exit 1; \
	fi

clean:
	rm -rf $(WORK)
