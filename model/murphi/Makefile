BUILD := ../../build/murphi
MODELS := segments context_pipe
THREADS := 4
LIMIT := 300
CC := cc
CFLAGS := -O2 -mcx16 -pthread
RUMUR := rumur
RUMURFLAGS := --threads $(THREADS) --deadlock-detection off

WRONG ?=
SUFFIX := $(if $(WRONG),-$(WRONG))

SEGMENTS_WRONG := EARLY_JOIN CLEAR_COMPLETE UNMATCHED_CONFIRM DROP_DEFERRED NO_HOLD NO_DUP
CONTEXT_PIPE_WRONG := SHORT_BYPASS HOLD_AFTER_WALK

.PHONY: all wrong clean
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS:%=$(BUILD)/%$(SUFFIX).log)

$(BUILD):
	mkdir -p $@

# A wrong variant is the model with its switch set to true.
$(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	model=$$(echo $* | sed 's/-.*//'); switch=$$(echo $* | sed -n 's/^[^-]*-//p'); \
	if [ -n "$$switch" ]; then \
	  grep -q "^  $$switch : false;" $$model.m || { echo "$$model.m has no switch $$switch"; exit 1; }; \
	  sed "s/^  $$switch : false;/  $$switch : true;/" $$model.m > $@; \
	else \
	  cp $$model.m $@; \
	fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The verifier's own exit status and its closing line must both say that no error was found.
$(BUILD)/%.log: $(BUILD)/%.verifier FORCE
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@ 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "seconds: $$((end - start))" >> $@; \
	grep -v '^	 thread' $@ | tail -n 8; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@; then echo "$*: FAILED"; exit 1; fi; \
	echo "$*: passed"

FORCE:

# Every wrong variant must report an error within the time limit.
wrong: | $(BUILD)
	@failed=0; \
	for switch in $(SEGMENTS_WRONG); do \
	  $(MAKE) --no-print-directory $(BUILD)/segments-$$switch.log > /dev/null 2>&1 && { echo "segments-$$switch: no error found"; failed=1; }; \
	  grep -q 'error trace for' $(BUILD)/segments-$$switch.log || { echo "segments-$$switch: no counterexample"; failed=1; }; \
	  grep -A2 'error trace for' $(BUILD)/segments-$$switch.log | tail -n 1; \
	done; \
	for switch in $(CONTEXT_PIPE_WRONG); do \
	  $(MAKE) --no-print-directory $(BUILD)/context_pipe-$$switch.log > /dev/null 2>&1 && { echo "context_pipe-$$switch: no error found"; failed=1; }; \
	  grep -q 'error trace for' $(BUILD)/context_pipe-$$switch.log || { echo "context_pipe-$$switch: no counterexample"; failed=1; }; \
	  grep -A2 'error trace for' $(BUILD)/context_pipe-$$switch.log | tail -n 1; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
