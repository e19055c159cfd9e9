# Murphi protocol models, checked with rumur

BUILD ?= ../build/formal
MODELS := update_path update_replay update_replay_batch insert_pipeline insert_pipeline_queue
THREADS ?= 2
TIME_LIMIT ?= 300

export TMPDIR ?= /tmp

.PHONY: all mutants clean
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

# the replay model with its batch, cut to 3 updates
REPLAY_BATCH := s/^  BATCH: false;/  BATCH: true;/; s/^  UPDATES: 4;/  UPDATES: 3;/

$(BUILD)/update_replay_batch.m: update_replay.m | $(BUILD)
	sed '$(REPLAY_BATCH)' $< > $@
	grep -q '^  BATCH: true;' $@ && grep -q '^  UPDATES: 3;' $@

# the insert pipeline with one key and enough references to fill the link queue
INSERT_QUEUE := s/^  QUEUE: false;/  QUEUE: true;/; s/^  KEYS: 4;/  KEYS: 1;/; s/^  REFS: 6;/  REFS: 17;/

$(BUILD)/insert_pipeline_queue.m: insert_pipeline.m | $(BUILD)
	sed '$(INSERT_QUEUE)' $< > $@
	grep -q '^  QUEUE: true;' $@ && grep -q '^  KEYS: 1;' $@ && grep -q '^  REFS: 17;' $@

$(BUILD)/update_replay_batch.c $(BUILD)/insert_pipeline_queue.c: $(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when it ran to the end within the time limit and
# rumur found no error. rumur counts a cover that was never hit as an error.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	start=$$(date +%s); timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	  status=$$?; echo "wall $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	  grep 'not hit' $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "$*: failed (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	@grep -E 'states, .* rules fired|^wall' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@

mutants:
	./check_mutants.sh $(BUILD)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
