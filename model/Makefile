BUILD := ../build/model
RUMUR := rumur --threads 2 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# Each run must end with "No error found" inside the time limit. A fault
# run sets one constant and must end with the error named beside it. The
# two bound runs show that the bounds of 12 and 33 cycles are tight.
FAULTS := \
  messages_keep_partial_mask:version_messages.m:KEEP_PARTIAL_MASK=true:write.reaches.the.committed.copy \
  messages_mark_oldest_row:version_messages.m:MARK_OLDEST_ROW=true:strobe.finds.a.marked.item \
  pipeline_commit_late:version_pipeline.m:COMMIT_LATE=true:write.reaches.the.committed.copy \
  pipeline_exponent_late_pointer:version_pipeline.m:EXPONENT_LATE_POINTER=true:read.exponent.from.another.slot \
  pipeline_merge_before_pop:version_pipeline.m:MERGE_BEFORE_POP=true:row.of.another.slot \
  pipeline_force_on_full:version_pipeline_burst.m:FORCE_ON_FULL=true:at.most.one.forced.slot \
  pipeline_gap_nine:version_pipeline.m:GAP=9:not.done.within.the.bound \
  pipeline_bound_eleven:version_pipeline.m:BOUND=11:not.done.within.the.bound \
  pipeline_burst_bound_32:version_pipeline_burst.m:BOUND=32:not.done.within.the.bound

.PHONY: model model-faults clean

model: $(BUILD)/version_messages.pass $(BUILD)/version_pipeline.pass $(BUILD)/version_pipeline_burst.pass

# CONFIGURATIONS
# The burst run drops the row rate limit, so it keeps one quad of one
# antenna to stay inside the time limit. Timing is at full size.

$(BUILD)/version_messages.m: version_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/version_pipeline.m: version_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/version_pipeline_burst.m: version_pipeline.m | $(BUILD)
	sed -e 's/^  QUADS: 2;/  QUADS: 1;/' \
	    -e 's/^  ANTENNAS: 2;/  ANTENNAS: 1;/' \
	    -e 's/^  RATE_LIMITED: true;/  RATE_LIMITED: false;/' \
	    -e 's/^  BOUND: 12;/  BOUND: 33;/' $< > $@

# CHECK

$(BUILD)/%.pass: $(BUILD)/%.m
	$(RUMUR) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	rm -f $@
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log
	touch $@

# DELIBERATE FAULTS

model-faults: $(BUILD)/version_pipeline_burst.m | $(BUILD)
	@set -e; for fault in $(FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  setting=$${rest%%:*}; expect=$${rest#*:}; \
	  constant=$${setting%%=*}; value=$${setting#*=}; \
	  if [ -f $(BUILD)/$$source ]; then input=$(BUILD)/$$source; else input=$$source; fi; \
	  sed "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$input > $(BUILD)/$$name.m; \
	  $(RUMUR) --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || true; \
	  if grep -q "$$expect" $(BUILD)/$$name.log; then \
	    echo "$$name: fails as expected after $$(grep -c '^Rule' $(BUILD)/$$name.log) steps"; \
	  else \
	    echo "$$name: expected error not found"; exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
