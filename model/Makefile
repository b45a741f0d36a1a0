RUN := ./run.sh

.PHONY: all check mutants overlap clean

all: check mutants

check:
	$(RUN) pass messages
	$(RUN) pass miss_unit
	$(RUN) pass miss_unit_stash

# Each rule, once removed, must give its counterexample
mutants:
	$(RUN) fail "last beat without its first beat" messages DRAIN_AFTER_CORE_RESET
	$(RUN) fail "line built from a read issued before the core reset" messages DRAIN_AFTER_CORE_RESET UNEXPECTED_IS_ERROR
	$(RUN) fail "every pending miss has a read on the way" messages NO_INSERT_DURING_REPLAY
	$(RUN) fail "two reads of one line outstanding" messages NO_AR_DURING_REPLAY
	$(RUN) fail "fill matches no miss entry" messages CLEAR_FILLS_WITH_CROSSING
	$(RUN) fail "two reads of one line outstanding" messages CLEAR_FILLS_WITH_CROSSING UNEXPECTED_IS_ERROR
	$(RUN) fail "second read of a line outstanding" miss_unit MISS_BYPASS
	$(RUN) fail "a waiting request is in the queue or in one live subentry" miss_unit FILL_BYPASS
	$(RUN) fail "fill finds no miss entry" miss_unit HELD_COMPARE
	$(RUN) fail "fill finds no miss entry" miss_unit FILLS_BETWEEN_RUNS STEP_COMPARE
	$(RUN) fail "second read of a line outstanding" miss_unit_stash STASH_COMPARE
	$(RUN) fail "a waiting request is in the queue or in one live subentry" miss_unit_stash STASH_VALID_AT_COMPARE
	$(RUN) fail "a row is free or in exactly one chain" miss_unit_stash MOVE_IN_EMPTY_CYCLE
	$(RUN) fail "fill finds no miss entry" miss_unit_stash NO_ISSUE_WHILE_MOVING
	$(RUN) fail "second read of a line outstanding" miss_unit_stash COMPARE_WHEN_DISABLED

# Either of the two rules against R4 is enough on its own
overlap:
	$(RUN) pass miss_unit FILLS_BETWEEN_RUNS
	$(RUN) pass miss_unit STEP_COMPARE

clean:
	rm -rf ../build/model
