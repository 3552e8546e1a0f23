MODEL_BUILD := build/model
MODEL_TIMEOUT := 300

RUMUR := rumur --threads 2
MODEL_CC := cc -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Each switched copy must reach its counterexample. A copy that passes, or a
# sed that no longer finds its switch, fails the target.
model: $(MODEL_BUILD)/table_commands.pass \
       $(MODEL_BUILD)/lookup_pipeline.pass \
       $(MODEL_BUILD)/keys_by_register.fail \
       $(MODEL_BUILD)/late_inflight_compare.fail \
       $(MODEL_BUILD)/late_stash_compare.fail

# SWITCHED COPIES
$(MODEL_BUILD)/keys_by_register.m: model/table_commands.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  KEYS_BY_REGISTER: false;/  KEYS_BY_REGISTER: true;/' $< > $@
	grep -q '^  KEYS_BY_REGISTER: true;' $@

$(MODEL_BUILD)/late_inflight_compare.m: model/lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  LATE_INFLIGHT_COMPARE: false;/  LATE_INFLIGHT_COMPARE: true;/' $< > $@
	grep -q '^  LATE_INFLIGHT_COMPARE: true;' $@

$(MODEL_BUILD)/late_stash_compare.m: model/lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  LATE_STASH_COMPARE: false;/  LATE_STASH_COMPARE: true;/' $< > $@
	grep -q '^  LATE_STASH_COMPARE: true;' $@

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# RUNS
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | tee $@

$(MODEL_BUILD)/keys_by_register.fail: MODEL_ERROR := every pipe applies the same commands
$(MODEL_BUILD)/late_inflight_compare.fail: MODEL_ERROR := lookup hit differs
$(MODEL_BUILD)/late_stash_compare.fail: MODEL_ERROR := lookup result differs

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 ; test $$? -eq 1
	grep -q '$(MODEL_ERROR)' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | tee $@
