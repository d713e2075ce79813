# SIMULATOR
# poppy runs four-state, compiles and runs in one call, and exits 1 on $error.
SIM ?= poppy
SIM_TIMEOUT ?= 1800
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_DIR ?= build/checks/sim
FLOW_HOME ?= /opt/orfs/flow

# CELL MODELS
# The kit's behavioural models exist for RVT only. The LVT and SLVT flavours have the same
# function, so the models are renamed for them in the build folder. The primitives are kept in
# one copy only, since they may be defined once.
SIM_KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_CELLS = $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v $(SIM_DIR)/cells/asap7_R.v
SIM_MACROS = $(sort $(wildcard rtl/macros/*.sv))

$(SIM_DIR)/cells/asap7_L.v: $(SIM_KIT_MODELS)
	@mkdir -p $(@D)
	test -n "$(SIM_KIT_MODELS)"
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SIM_KIT_MODELS) > $@

$(SIM_DIR)/cells/asap7_SL.v: $(SIM_KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SIM_KIT_MODELS) \
	  | awk '/^[ \t]*primitive /{skip=1} !skip{print} /^[ \t]*endprimitive/{skip=0}' > $@

$(SIM_DIR)/cells/asap7_R.v: $(SIM_KIT_MODELS)
	@mkdir -p $(@D)
	cat $(SIM_KIT_MODELS) | awk '/^[ \t]*primitive /{skip=1} !skip{print} /^[ \t]*endprimitive/{skip=0}' > $@

# RUNS
# $(1) file list, $(2) top module, $(3) log, $(4) more options. A run passes when the simulator
# exits 0 and the bench's last count line has no failure.
define sim_pass
	timeout $(SIM_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4) > $(3) 2>&1; \
	  status=$$?; grep -v 'names an instance and a net' $(3) | tail -n 12; test $$status -eq 0
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(3) | tail -n 1 | grep -q ' 0 failed$$'
endef

# The same run on a bad case, which must fail and print the finding in $(5).
define sim_fail
	@if timeout $(SIM_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4) > $(3) 2>&1; then \
	  grep -v 'names an instance and a net' $(3) | tail -n 12; echo "$(3): the bad case passed"; exit 1; fi
	@grep -q -E $(5) $(3) || { tail -n 12 $(3); echo '$(3): this finding is missing:' $(5); exit 1; }
endef

# Netlists run without their specify blocks, so the models give zero-delay function.
SIM_NETLIST_OPTIONS = -nospecify

# SATURATION
# The bench's tag_saturate run takes TAG_FAILURES to 0xFFFF and past it. It is too long for the
# sign-off's bench runs, so it runs here.
SATURATION_DIR = $(CHECK_DIR)/saturation

.PHONY: saturation
saturation: $(SIM_CELLS)
	@mkdir -p $(SATURATION_DIR)
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(TOP_SOURCES) tb/tlsrx_tb_ports.sv tb/tlsrx_tb.sv > $(SATURATION_DIR)/files.f
	timeout $(SIM_TIMEOUT) $(SIM) sim -f $(SATURATION_DIR)/files.f --top tlsrx_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) +test=tag_saturate +cases=tests/cases +period_ns=0.943 \
	  > $(SATURATION_DIR)/sim.log 2>&1; status=$$?; tail -n 8 $(SATURATION_DIR)/sim.log; test $$status -eq 0
	grep -q '^BENCH PASS' $(SATURATION_DIR)/sim.log && ! grep -q 'BENCH FAIL' $(SATURATION_DIR)/sim.log

# RANDOM START
# The walker's assertions read the lane context copies, which no reset clears. A four-state run
# starts them at X, which hides an assertion that fires on an invalid ingress beat, so the rearm run,
# whose ingress fields are random while in_valid is low, runs here from random two-state starts of
# the engine as well.
RANDOM_START_DIR = $(CHECK_DIR)/random_start
RANDOM_STARTS = 1 2 3

.PHONY: random-start
random-start: $(SIM_CELLS)
	@mkdir -p $(RANDOM_START_DIR)
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(TOP_SOURCES) tb/tlsrx_tb_ports.sv tb/tlsrx_tb.sv > $(RANDOM_START_DIR)/files.f
	@for start in $(RANDOM_STARTS); do \
	  log=$(RANDOM_START_DIR)/rearm_$$start.log; \
	  timeout $(SIM_TIMEOUT) $(SIM) sim -f $(RANDOM_START_DIR)/files.f --top tlsrx_tb --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --two-state=random:$$start --two-state-module tlsrx \
	    +test=rearm +cases=tests/cases +period_ns=0.943 > $$log 2>&1; status=$$?; \
	  tail -n 3 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    echo "$$log: the run from random start $$start failed"; exit 1; fi; done
