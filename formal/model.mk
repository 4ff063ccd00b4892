MODEL_DIR ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_RUMUR_FLAGS ?= --quiet --colour off --pack-state off

# each run names its model, the constants it overrides and, for a run
# that must fail, the assertion it must fail on
model_runs := messages messages-short-holdoff \
  cycles-short-holdoff cycles-small-rob-reserve cycles-small-fifo-reserve \
  cycles-retire-on-merge cycles-package-margins cycles cycles-holdoff-margin

model_source_messages := formal/shr_ray_messages.m
model_source_messages-short-holdoff := formal/shr_ray_messages.m
model_set_messages-short-holdoff := HOLDOFF=LATENCY_MAX-1
model_expect_messages-short-holdoff := pre-reset return

model_source_cycles := formal/shr_rob_cycles.m

model_source_cycles-holdoff-margin := formal/shr_rob_cycles.m
model_set_cycles-holdoff-margin := HOLDOFF=LATENCY_MAX-1

model_source_cycles-package-margins := formal/shr_rob_cycles.m
model_set_cycles-package-margins := FIFO_DEPTH=4 ROB_RESERVE=STALL_LAG+1 FIFO_RESERVE=STALL_LAG+1

model_source_cycles-short-holdoff := formal/shr_rob_cycles.m
model_set_cycles-short-holdoff := HOLDOFF=LATENCY_MAX-2
model_expect_cycles-short-holdoff := pre-reset return

model_source_cycles-small-rob-reserve := formal/shr_rob_cycles.m
model_set_cycles-small-rob-reserve := ROB_RESERVE=STALL_LAG-1
model_expect_cycles-small-rob-reserve := allocation meets an occupied slot

model_source_cycles-small-fifo-reserve := formal/shr_rob_cycles.m
model_set_cycles-small-fifo-reserve := FIFO_RESERVE=STALL_LAG-1
model_expect_cycles-small-fifo-reserve := ray FIFO overflow

model_source_cycles-retire-on-merge := formal/shr_rob_cycles.m
model_set_cycles-retire-on-merge := RETIRE_ON_MERGE=true
model_expect_cycles-retire-on-merge := retire read misses a return

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach pair,$(1),-e 's/^  $(call model_name,$(pair)) : .*;/  $(call model_name,$(pair)) : $(call model_value,$(pair));/')

# one run at a time, so that the thread limit holds under make -j
define model_run
$(MODEL_DIR)/$(1).ok: $(model_source_$(1)) formal/model.mk | $(MODEL_DIR) $(2)
	sed -e '' $(call model_sed,$(model_set_$(1))) $(model_source_$(1)) > $(MODEL_DIR)/$(1).m
	test "$$$$(diff $(model_source_$(1)) $(MODEL_DIR)/$(1).m | grep -c '^>')" = "$(words $(model_set_$(1)))"
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --threads $(MODEL_THREADS) -o $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; echo $$$$? > $(MODEL_DIR)/$(1).rc
	grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | tail -1
	if [ -n "$(model_expect_$(1))" ]; then \
	  test "$$$$(cat $(MODEL_DIR)/$(1).rc)" = 1 && grep -q 'Assertion failed: .*$(model_expect_$(1))' $(MODEL_DIR)/$(1).log; \
	else \
	  test "$$$$(cat $(MODEL_DIR)/$(1).rc)" = 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log; \
	fi
	touch $$@
endef

model_previous :=
$(foreach run,$(model_runs),\
  $(eval $(call model_run,$(run),$(model_previous)))\
  $(eval model_previous := $(MODEL_DIR)/$(run).ok))

$(MODEL_DIR):
	mkdir -p $@

.PHONY: model
model: $(foreach run,$(model_runs),$(MODEL_DIR)/$(run).ok)
