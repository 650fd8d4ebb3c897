# -----------------------------------------------------------------------------
# Makefile
# Word-packed store path model runs
# -----------------------------------------------------------------------------

BUILD   ?= ../build/model
CASES   ?= ../tests/cases
RUMUR   ?= rumur
CC      ?= cc
LIMIT   ?= 300
PYTHON  ?= python3

# Run settings
# rival, region rows, queue entries, read slots, stored keeps, arrival
# credit, output form, forced-write cover
SETTINGS := RIVAL REGION_ROWS QUEUE_ENTRIES READ_SLOTS STORED_KEEPS \
            ARRIVAL_CREDIT OUTPUT_FORM COVER_FORCED

free.settings                := 1 4 2 4 1 0  1 0
free_wide.settings           := 1 6 2 4 1 0  1 1
free_one_entry.settings      := 1 5 1 4 1 0  1 0
free_three_slots.settings    := 1 4 2 3 1 0  1 0
shared.settings              := 2 8 2 4 1 0  1 1
shared_one_entry.settings    := 2 8 1 4 1 0  1 1
pair.settings                := 0 3 2 4 1 0  1 0

# Longer runs, by make extra
free_deep.settings           := 1 7 2 4 1 0  1 0
free_deep_three.settings     := 1 8 3 4 1 0  1 1
free_line_one_entry.settings := 1 5 1 4 1 17 1 0
free_unkept.settings         := 1 4 2 4 0 0  1 0
pair_unkept.settings         := 0 3 2 4 0 0  1 0

# Expected outcome
# A run that must fail names its failure, and the trace of every failed
# property is a case.
free.expect                  := pass
free_wide.expect             := pass
free_one_entry.expect        := ripe port without a stored request
free_three_slots.expect      := ripe port without a stored request
shared.expect                := not hit
shared_one_entry.expect      := pass
pair.expect                  := pass
free_deep.expect             := ripe port without a stored request
free_deep_three.expect       := pass
free_line_one_entry.expect   := ripe port without a stored request
free_unkept.expect           := pass
pair_unkept.expect           := pass

RUNS       := free free_wide free_one_entry free_three_slots shared \
              shared_one_entry pair
EXTRA_RUNS := free_deep free_deep_three free_line_one_entry free_unkept \
              pair_unkept

# A failing run takes one thread, so that its trace is the same shortest one
# from run to run.
failing    = $(filter-out pass,$(subst not hit,pass,$($(1).expect)))
threads    = $(if $(call failing,$(1)),1,8)
CASE_RUNS  = $(foreach run,$(RUNS) $(EXTRA_RUNS),$(if $(call failing,$(run)),$(run)))

.PHONY: model extra cases faults clean

# Verifiers build side by side, and the runs follow one at a time.
model:
	$(MAKE) -j8 $(foreach run,$(RUNS),$(BUILD)/$(run).verifier)
	$(MAKE) $(foreach run,$(RUNS),$(BUILD)/$(run).result)
	@cat $(foreach run,$(RUNS),$(BUILD)/$(run).result)

extra:
	$(MAKE) -j8 $(foreach run,$(EXTRA_RUNS),$(BUILD)/$(run).verifier)
	$(MAKE) LIMIT=900 $(foreach run,$(EXTRA_RUNS),$(BUILD)/$(run).result)
	@cat $(foreach run,$(EXTRA_RUNS),$(BUILD)/$(run).result)

$(BUILD):
	mkdir -p $@

# Verifier per run
$(BUILD)/%.m: store.m Makefile | $(BUILD)
	cp store.m $@
	set -- $($*.settings); \
	for name in $(SETTINGS); do \
	  sed -i "s/^\(  $$name *: \).*;/\1$$1;/" $@; \
	  shift; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(call threads,$*) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run and outcome
# The verifier runs every time, and a run past LIMIT seconds fails.
$(BUILD)/%.result: $(BUILD)/%.verifier FORCE
	@start=$$(date +%s.%N); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' $(BUILD)/$*.log | tail -1); \
	rules=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' $(BUILD)/$*.log | tail -1); \
	if [ "$(value $*.expect)" = pass ]; then \
	  if [ $$status -eq 0 ]; then outcome=pass; else outcome=FAIL; fi; \
	elif [ "$(value $*.expect)" = "not hit" ]; then \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "not hit" $(BUILD)/$*.log \
	     && ! grep -q "error trace for" $(BUILD)/$*.log; then outcome="fails as expected"; else outcome=FAIL; fi; \
	elif [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	     && grep -A2 "error trace for" $(BUILD)/$*.log | grep -q "$(value $*.expect)"; then \
	  outcome="fails as expected"; \
	else \
	  outcome=FAIL; \
	fi; \
	printf '%-20s %-18s %-18s %8s states %9s rules %7.1f s  %s\n' $* "$($*.settings)" "$$outcome" \
	  "$$states" "$$rules" $$seconds "$(value $*.expect)" > $@; \
	if [ "$$outcome" = FAIL ]; then cat $@; rm -f $@; grep -A2 "error trace for" $(BUILD)/$*.log; exit 1; fi

# Counterexample cases, after make model and make extra
cases:
	$(foreach run,$(CASE_RUNS),awk -v run=$(run) -v settings="$($(run).settings)" \
	  -v outcome="$($(run).expect)" -f case.awk $(BUILD)/$(run).log > $(CASES)/store_$(run).txt;)

# Each check fails once on a model with a fault put in
faults: | $(BUILD)
	$(PYTHON) faults.py --model store.m --build $(BUILD)/faults --jobs 4

clean:
	rm -rf $(BUILD)

FORCE:

.SECONDARY:
