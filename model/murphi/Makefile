# Murphi models of the L2

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

RUMUR_FLAGS = --quiet --deadlock-detection off --threads $(THREADS) --colour off
MODEL_CFLAGS = -std=c11 -O2 -mcx16

# Checks that must pass
CHECKS = messages messages_three messages_shared pipeline pipeline_one_way pipeline_shared

SOURCE_messages = l2_messages.m
SOURCE_messages_three = l2_messages.m
SET_messages_three = REQUESTERS=3 REQUESTS_EACH=1 BEATS=2 FILL_FIFO_DEPTH=2
SOURCE_messages_shared = l2_messages.m
SET_messages_shared = PARTITIONS=1
SOURCE_pipeline = l2_pipeline.m
SOURCE_pipeline_one_way = l2_pipeline.m
SET_pipeline_one_way = WAYS=1
SOURCE_pipeline_shared = l2_pipeline.m
SET_pipeline_shared = PARTITIONS=1

# Faulty variants that must fail with the given message
MUTANTS = messages_no_replay messages_no_forward messages_keep_beats \
          messages_victim_queued messages_victim_woken messages_wake_any messages_wake_every \
          pipeline_no_replay pipeline_no_t1_forward pipeline_no_t2_forward \
          pipeline_one_way_no_replay pipeline_one_way_no_held_replay \
          pipeline_victim_queued pipeline_victim_woken pipeline_wake_any pipeline_wake_every

SOURCE_messages_no_replay = l2_messages.m
SET_messages_no_replay = OMIT_REPLAY=true
EXPECT_messages_no_replay = a waiting request for its own line waits on that line's MSHR

SOURCE_messages_no_forward = l2_messages.m
SET_messages_no_forward = OMIT_FORWARD=true
EXPECT_messages_no_forward = one MSHR per line

SOURCE_messages_keep_beats = l2_messages.m
SET_messages_keep_beats = KEEP_BEATS_ON_RESET=true
EXPECT_messages_keep_beats = fill beat with no burst outstanding

SOURCE_messages_victim_queued = l2_messages.m
SET_messages_victim_queued = VICTIM_TAKES_QUEUED=true
EXPECT_messages_victim_queued = a queued read's way holds its line's data

SOURCE_messages_victim_woken = l2_messages.m
SET_messages_victim_woken = VICTIM_TAKES_WOKEN=true
EXPECT_messages_victim_woken = a woken request's way holds its line's data

SOURCE_messages_wake_any = l2_messages.m
SET_messages_wake_any = WAKE_ANY_WAITER=true
EXPECT_messages_wake_any = a woken request's way holds its line's data

SOURCE_messages_wake_every = l2_messages.m
SET_messages_wake_every = PARTITIONS=1 WAKE_EVERY_WAITER=true
EXPECT_messages_wake_every = a woken request holds its partition's wake register

SOURCE_pipeline_no_replay = l2_pipeline.m
SET_pipeline_no_replay = OMIT_REPLAY=true
EXPECT_pipeline_no_replay = a waiting request waits on a busy MSHR

SOURCE_pipeline_no_t1_forward = l2_pipeline.m
SET_pipeline_no_t1_forward = OMIT_T1_FORWARD=true
EXPECT_pipeline_no_t1_forward = one MSHR per line

SOURCE_pipeline_no_t2_forward = l2_pipeline.m
SET_pipeline_no_t2_forward = OMIT_T2_FORWARD=true
EXPECT_pipeline_no_t2_forward = a waiting request waits on a busy MSHR

SOURCE_pipeline_one_way_no_replay = l2_pipeline.m
SET_pipeline_one_way_no_replay = WAYS=1 OMIT_REPLAY=true
EXPECT_pipeline_one_way_no_replay = a waiting request waits on a busy MSHR

SOURCE_pipeline_one_way_no_held_replay = l2_pipeline.m
SET_pipeline_one_way_no_held_replay = WAYS=1 OMIT_HELD_REPLAY=true
EXPECT_pipeline_one_way_no_held_replay = a waiting request waits on a busy MSHR

# A woken read pushed in the cycle of the allocation fails the queued read's check instead
SOURCE_pipeline_victim_queued = l2_pipeline.m
SET_pipeline_victim_queued = VICTIM_TAKES_QUEUED=true
EXPECT_pipeline_victim_queued = a queued read's way holds its line's data

SOURCE_pipeline_victim_woken = l2_pipeline.m
SET_pipeline_victim_woken = VICTIM_TAKES_WOKEN=true
EXPECT_pipeline_victim_woken = way holds its line's data

SOURCE_pipeline_wake_any = l2_pipeline.m
SET_pipeline_wake_any = WAYS=1 WAKE_ANY_WAITER=true
EXPECT_pipeline_wake_any = a woken request's way holds its line's data

SOURCE_pipeline_wake_every = l2_pipeline.m
SET_pipeline_wake_every = PARTITIONS=1 WAKE_EVERY_WAITER=true
EXPECT_pipeline_wake_every = a woken request holds its partition's wake register

.PHONY: model checks mutants clean

model: checks mutants
	@echo "model: every check passed and every faulty variant failed as expected"

checks: $(addprefix check-,$(CHECKS))

mutants: $(addprefix mutant-,$(MUTANTS))

# Build one variant, run it under the time limit and judge its log.
# Arguments: variant name, expected verifier exit (pass or fail), text the log must hold.
define run_variant
	@set -e; \
	mkdir -p $(BUILD); \
	model=$(BUILD)/$(1).m; \
	cp $(SOURCE_$(1)) $$model; \
	for setting in $(SET_$(1)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $$model || { echo "model $(1): FAIL, no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$model; \
	done; \
	echo "model $(1): generating the verifier"; \
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $$model; \
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread; \
	echo "model $(1): checking"; \
	status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$(1).log | sed "s/^[[:space:]]*/model $(1): /" || true; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ "$(2)" = pass ] && [ $$status -ne 0 ]; then echo "model $(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
	if [ "$(2)" = fail ] && [ $$status -eq 0 ]; then echo "model $(1): FAIL, the fault went unnoticed"; exit 1; fi; \
	grep -qF "$(3)" $(BUILD)/$(1).log || { echo "model $(1): FAIL, log lacks \"$(3)\""; exit 1; }; \
	echo "model $(1): ok ($(3))"
endef

check-%:
	$(call run_variant,$*,pass,No error found)

mutant-%:
	$(call run_variant,$*,fail,$(EXPECT_$*))

clean:
	rm -rf $(BUILD)
