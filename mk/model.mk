# MURPHI PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_NAMES := fmc_line_msg fmc_bank_pipe
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --threads 4 --colour off
MODEL_TIME_LIMIT := 300

# model:fault:text the checker must report. With 4 threads the first violation
# found can differ from run to run where a broken rule breaks two checks, so
# a + separates texts of which any one will do.
MODEL_BROKEN := \
	fmc_line_msg:1:fetch.queued.behind.a.later.write \
	fmc_line_msg:2:cached.data.is.current+old.page.still.cached.at.shootdown.done \
	fmc_line_msg:3:live.buffer.data.is.current+read.returned.data.other.than \
	fmc_line_msg:4:deadlock \
	fmc_line_msg:5:deadlock \
	fmc_bank_pipe:1:read.returned.data.other.than \
	fmc_bank_pipe:2:one.copy.per.line+read.returned.data.other.than \
	fmc_bank_pipe:3:read.returned.data.other.than \
	fmc_bank_pipe:4:read.returned.data.other.than \
	fmc_bank_pipe:5:no.progress.while.work \
	fmc_bank_pipe:6:no.progress.while.work \
	fmc_bank_pipe:7:no.progress.while.work \
	fmc_bank_pipe:8:no.two.lines.in.flight.hold.one.victim.way

.PHONY: model model-broken
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the checker finishes with no error, so a failed model runs again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { tail -n 40 $@.run; echo "FAIL $*"; exit 1; }
	grep -q "No error found" $@.run || { echo "FAIL $*"; exit 1; }
	mv $@.run $@
	@echo "PASS $*: $$(grep -E 'states, .* rules fired' $@ | tail -n 1 | sed 's/^[[:space:]]*//')"

# Each broken variant passes only when the checker reports its own violation.
model-broken:
	mkdir -p $(MODEL_DIR)/broken
	@for case in $(MODEL_BROKEN); do \
	  name=$${case%%:*}; rest=$${case#*:}; fault=$${rest%%:*}; expect=$${rest#*:}; \
	  variant=$(MODEL_DIR)/broken/$${name}_fault$$fault; expect=$$(echo "$$expect" | tr + '|'); \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/murphi/$$name.m > $$variant.m; \
	  grep -q "^  FAULT: $$fault;" $$variant.m || { echo "FAIL $$name fault $$fault: no FAULT constant"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  cc -O2 -mcx16 -o $$variant.bin $$variant.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIME_LIMIT) $$variant.bin > $$variant.log 2>&1; then \
	    echo "FAIL $$name fault $$fault: no violation found"; exit 1; \
	  fi; \
	  grep -Eq "$$expect" $$variant.log || { echo "FAIL $$name fault $$fault: expected $$expect"; tail -n 20 $$variant.log; exit 1; }; \
	  echo "PASS $$name fault $$fault: $$(grep -E -m1 "$$expect" $$variant.log | sed 's/^[[:space:]]*//')"; \
	done
