# PROJECT CHECKS
# The targets that the sign-off command does not measure. The Tcl scripts use OpenROAD commands
# only and run in laypnr, which reads the layout flow's databases. openroad runs them too, from a
# DEF with CHECK_LEFS, and sta runs the timing scripts.
CHECK_EXE ?= /usr/local/bin/laypnr
CHECK_THREADS ?= 4
CHECK_DIR ?= build/checks
CHECK_PNR_DIR ?= build/pnr
FLOW_HOME ?= /opt/orfs/flow
SIM_DIR = $(CHECK_DIR)/sim

ifeq ($(wildcard tools/sim.mk),)
$(error tools/sim.mk is missing)
endif
include tools/sim.mk

# FINAL VIEWS
# Each level's routed database, netlist and SPEF, as the layout flow writes them, after the ECO
# stage where it runs.
CHECK_LANE_RESULTS ?= $(CHECK_PNR_DIR)/lane/results/asap7/tlsrx_lane/$(if $(filter 1,$(LANE_ECO)),eco,base)
CHECK_TOP_RESULTS ?= $(CHECK_PNR_DIR)/top/results/asap7/tlsrx/$(if $(filter 1,$(TOP_ECO)),eco,base)
CHECK_LANE_DB ?= $(CHECK_LANE_RESULTS)/6_final.odb
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
CHECK_LANE_SPEF ?= $(CHECK_LANE_RESULTS)/6_final.spef
CHECK_TOP_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef

# A run that outlasts CHECK_TIMEOUT seconds is stopped and fails.
CHECK_TIMEOUT ?= 3600
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) CHECK_SESSION_THREADS=2
CHECK_RUN = timeout $(CHECK_TIMEOUT) $(CHECK_EXE) -exit -no_init -threads $(CHECK_THREADS)
CHECK_LANE_ENV = $(CHECK_ENV) CHECK_LEVEL=lane CHECK_DB=$(CHECK_LANE_DB) CHECK_NETLIST=$(CHECK_LANE_NETLIST) \
  CHECK_SPEF=$(CHECK_LANE_SPEF) CHECK_SDC=constraints/tlsrx_lane.sdc
CHECK_TOP_ENV = $(CHECK_ENV) CHECK_LEVEL=top CHECK_DB=$(CHECK_TOP_DB) CHECK_NETLIST=$(CHECK_TOP_NETLIST) \
  CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_SDC=constraints/tlsrx.sdc \
  LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_SPEF=$(CHECK_LANE_SPEF)

# $(1) environment, $(2) script, $(3) log. The log keeps the whole output and the last lines
# are shown.
define check_pass
	@mkdir -p $(dir $(3))
	$(1) $(CHECK_RUN) $(2) > $(3) 2>&1; status=$$?; grep -v '^read ' $(3) | tail -n 40; exit $$status
endef

# The same on a bad case, which must fail with each finding in $(4).
define check_fail
	@mkdir -p $(dir $(3))
	@if $(1) $(CHECK_RUN) $(2) > $(3) 2>&1; then tail -n 20 $(3); echo "$(3): the bad case passed"; exit 1; fi
	@for finding in $(4); do grep -q -E "^FAIL .*$$finding" $(3) || \
	  { grep -v '^read ' $(3) | tail -n 20; echo "$(3): the finding '$$finding' is missing"; exit 1; }; done
	@echo "$(3): failed as expected"
endef

.PHONY: checks checks-lane checks-top checks-bad
checks: checks-lane checks-top check-xreset-rtl check-xreset-netlist check-register-copies
checks-lane: check-clock-lane check-cell-mix-lane check-scan-lane check-spares-lane
checks-top: check-clock-top check-flat-timing check-cell-mix-top check-scan-top check-spares-top
checks-bad: check-clock-bad check-flat-timing-bad check-cell-mix-bad check-scan-bad check-xreset-bad \
  check-register-copies-bad check-spares-bad

# CLOCK TREE
.PHONY: check-clock-lane check-clock-top
check-clock-lane:
	$(call check_pass,$(CHECK_LANE_ENV) CHECK_WORK=$(CHECK_DIR)/clock/lane,scripts/clock_check.tcl,$(CHECK_DIR)/clock_lane.log)

check-clock-top:
	$(call check_pass,$(CHECK_TOP_ENV) CHECK_WORK=$(CHECK_DIR)/clock/top,scripts/clock_check.tcl,$(CHECK_DIR)/clock_top.log)

# LANE CLOCK ARRIVAL
# The arrival at the four lane clock pins at SS, from which the lane's own insertion budget
# (CLOCK_LATENCY_MAX in flow/lane/config.mk) is set.
.PHONY: lane-clock-arrival
lane-clock-arrival:
	$(call check_pass,$(CHECK_TOP_ENV) CHECK_WORK=$(CHECK_DIR)/arrival,scripts/lane_clock_arrival.tcl,$(CHECK_DIR)/lane_clock_arrival.log)

# FLAT TIMING
.PHONY: check-flat-timing
check-flat-timing:
	$(call check_pass,$(CHECK_TOP_ENV) CHECK_WORK=$(CHECK_DIR)/flat,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing.log)

# CELL MIX, UTILIZATION AND CHANNELS
.PHONY: check-cell-mix-lane check-cell-mix-top
check-cell-mix-lane:
	$(call check_pass,$(CHECK_LANE_ENV),scripts/cell_mix.tcl,$(CHECK_DIR)/cell_mix_lane.log)

check-cell-mix-top:
	$(call check_pass,$(CHECK_TOP_ENV),scripts/cell_mix.tcl,$(CHECK_DIR)/cell_mix_top.log)

# SPARE CELLS
# The map lists each spare and tie of a level with its cluster, place and clock net, and goes into
# the hand-off. The check runs on each level's final database, and on the placed lane for CI.
SPARE_MAP_LANE = build/tlsrx_lane/spare_map.tsv
SPARE_MAP_TOP = build/tlsrx/spare_map.tsv
CHECK_LANE_PLACED_DB ?= $(CHECK_PNR_DIR)/lane/results/asap7/tlsrx_lane/base/3_place.odb

.PHONY: spare-map-lane spare-map-top check-spares-lane check-spares-top check-spares-lane-placed
spare-map-lane:
	$(call check_pass,$(CHECK_LANE_ENV) SPARE_MAP=$(SPARE_MAP_LANE),scripts/spare_map.tcl,$(CHECK_DIR)/spare_map_lane.log)

spare-map-top:
	$(call check_pass,$(CHECK_TOP_ENV) SPARE_MAP=$(SPARE_MAP_TOP),scripts/spare_map.tcl,$(CHECK_DIR)/spare_map_top.log)

check-spares-lane:
	$(call check_pass,$(CHECK_LANE_ENV),scripts/spare_check.tcl,$(CHECK_DIR)/spares_lane.log)

check-spares-top:
	$(call check_pass,$(CHECK_TOP_ENV),scripts/spare_check.tcl,$(CHECK_DIR)/spares_top.log)

check-spares-lane-placed:
	$(call check_pass,$(CHECK_ENV) CHECK_LEVEL=lane CHECK_DB=$(CHECK_LANE_PLACED_DB),scripts/spare_check.tcl,$(CHECK_DIR)/spares_placed.log)

# SCAN SHIFT
# The chains are traced from the netlist, and their lengths and inversions go to the bench as an
# include. $(1) level, $(2) environment, $(3) netlists, $(4) simulator options
define scan_shift
	@mkdir -p $(CHECK_DIR)/scan/$(1)
	$(2) SCAN_INCLUDE=$(CHECK_DIR)/scan/$(1)/chains.svh $(CHECK_RUN) scripts/scan_chains.tcl \
	  > $(CHECK_DIR)/scan/$(1)/chains.log 2>&1; status=$$?; grep -v '^read ' $(CHECK_DIR)/scan/$(1)/chains.log | tail -n 40; \
	  exit $$status
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(3) tests/scan/scan_shift_tb.sv > $(CHECK_DIR)/scan/$(1)/files.f
	$(call sim_pass,$(CHECK_DIR)/scan/$(1)/files.f,scan_shift_tb,$(CHECK_DIR)/scan/$(1)/sim.log,$(SIM_NETLIST_OPTIONS) +incdir+$(CHECK_DIR)/scan/$(1) $(4))
endef

.PHONY: check-scan-lane check-scan-top
check-scan-lane: $(SIM_CELLS)
	$(call scan_shift,lane,$(CHECK_LANE_ENV),$(CHECK_LANE_NETLIST),)

check-scan-top: $(SIM_CELLS)
	$(call scan_shift,top,$(CHECK_TOP_ENV),$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),+define+SCAN_TOP)

# FOUR-STATE RESET
# On the RTL and on the synthesized netlists, both from unknown state.
XRESET_RTL = $(wildcard rtl/top/*_pkg.sv) $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
XRESET_LANE_NETLIST ?= build/synth/tlsrx_lane/synth.v
XRESET_TOP_NETLIST ?= build/synth/tlsrx/synth.v

.PHONY: check-xreset-rtl check-xreset-netlist
check-xreset-rtl: $(SIM_CELLS)
	@mkdir -p $(CHECK_DIR)/xreset
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(XRESET_RTL) tests/xreset/xreset_tb.sv > $(CHECK_DIR)/xreset/rtl.f
	$(call sim_pass,$(CHECK_DIR)/xreset/rtl.f,xreset_tb,$(CHECK_DIR)/xreset/rtl.log,)

check-xreset-netlist: $(SIM_CELLS)
	@mkdir -p $(CHECK_DIR)/xreset
	test -f $(XRESET_LANE_NETLIST) && test -f $(XRESET_TOP_NETLIST)
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(XRESET_LANE_NETLIST) $(XRESET_TOP_NETLIST) \
	  tests/xreset/xreset_tb.sv > $(CHECK_DIR)/xreset/netlist.f
	$(call sim_pass,$(CHECK_DIR)/xreset/netlist.f,xreset_tb,$(CHECK_DIR)/xreset/netlist.log,$(SIM_NETLIST_OPTIONS))

# REGISTER COPIES
# The combine unit's power word and its copy for the lanes, each 128 registers, in the synthesized
# and in the routed top.
REGISTER_COPIES = 128 u_combine.power u_combine.power_response
REGISTER_COPIES_NETLISTS ?= $(XRESET_TOP_NETLIST) $(CHECK_TOP_NETLIST)

.PHONY: check-register-copies
check-register-copies:
	for netlist in $(REGISTER_COPIES_NETLISTS); do \
	  python3 scripts/register_copies.py $$netlist $(REGISTER_COPIES) || exit 1; done

# BAD CASES
# Each script must fail on a small case made to break it, with the findings named here.
CHECK_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_BAD_LEFS = $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(CHECK_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_BAD = $(CHECK_DIR)/bad

CLOCK_BAD = tests/cases/clock_check_bad
CLOCK_BAD_FINDINGS = "insertion [0-9.]+ ps over 590" "skew [0-9.]+ ps over 100" "lane skew [0-9.]+ ps over 80" \
  "slew [0-9.]+ ps over 50" "trunk net trunk has [0-9.]+ um on layers outside M5-M6"

.PHONY: check-clock-bad
check-clock-bad:
	$(call check_fail,$(CHECK_ENV) CHECK_LEVEL=lane CHECK_DB=$(CLOCK_BAD)/lane.def CHECK_LEFS="$(CHECK_BAD_LEFS)" \
	  CHECK_NETLIST=$(CLOCK_BAD)/lane.v CHECK_SPEF=$(CLOCK_BAD)/lane.spef CHECK_SDC=$(CLOCK_BAD)/lane.sdc \
	  CHECK_WORK=$(CHECK_BAD)/clock,scripts/clock_check.tcl,$(CHECK_BAD)/clock.log,$(CLOCK_BAD_FINDINGS))

FLAT_BAD = tests/cases/flat_timing_bad
FLAT_BAD_FINDINGS = "func SS setup slack -[0-9.]+ ps from u_launch/[A-Z]+ to u_lane1/u_capture/D" \
  "shift SS setup slack -[0-9.]+ ps"

.PHONY: check-flat-timing-bad
check-flat-timing-bad:
	$(call check_fail,$(CHECK_ENV) CHECK_LEVEL=top CHECK_NETLIST=$(FLAT_BAD)/top.v CHECK_SPEF=$(FLAT_BAD)/top.spef \
	  LANE_NETLIST=$(FLAT_BAD)/lane.v LANE_SPEF=$(FLAT_BAD)/lane.spef CHECK_SDC=$(FLAT_BAD)/top.sdc \
	  CHECK_WORK=$(CHECK_BAD)/flat,scripts/flat_timing.tcl,$(CHECK_BAD)/flat_timing.log,$(FLAT_BAD_FINDINGS))

CELL_MIX_BAD = tests/cases/cell_mix_bad
.PHONY: check-cell-mix-bad
check-cell-mix-bad:
	$(call check_fail,CHECK_LEVEL=lane CHECK_DB=$(CELL_MIX_BAD)/lane.def CHECK_LEFS="$(CHECK_BAD_LEFS)",\
	  scripts/cell_mix.tcl,$(CHECK_BAD)/cell_mix_lane.log,"SLVT share [0-9.]+% is over 32%" "lane utilization [0-9.]+% is outside")
	$(call check_fail,CHECK_LEVEL=top CHECK_DB=$(CELL_MIX_BAD)/top.def \
	  CHECK_LEFS="$(CHECK_BAD_LEFS) $(CELL_MIX_BAD)/tlsrx_lane.lef",\
	  scripts/cell_mix.tcl,$(CHECK_BAD)/cell_mix_top.log,"channel west of u_lane2 to the die edge is 20.00 um")

SCAN_BAD = tests/cases/scan_shift_bad
SCAN_BAD_FINDING = "^1 passed, 1 failed$$"
.PHONY: check-scan-bad
check-scan-bad: $(SIM_CELLS)
	$(call check_fail,$(CHECK_ENV) CHECK_LEVEL=lane CHECK_NETLIST=$(SCAN_BAD)/cut.v SCAN_INCLUDE=$(CHECK_BAD)/scan_cut.svh,\
	  scripts/scan_chains.tcl,$(CHECK_BAD)/scan_cut.log,"chain 1 breaks after 1 flip-flops")
	@mkdir -p $(CHECK_BAD)/scan
	$(CHECK_ENV) CHECK_LEVEL=lane CHECK_NETLIST=$(SCAN_BAD)/stuck.v SCAN_INCLUDE=$(CHECK_BAD)/scan/chains.svh \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(CHECK_BAD)/scan/chains.log 2>&1
	printf '%s\n' $(SIM_CELLS) $(SCAN_BAD)/stuck.v tests/scan/scan_shift_tb.sv > $(CHECK_BAD)/scan/files.f
	$(call sim_fail,$(CHECK_BAD)/scan/files.f,scan_shift_tb,$(CHECK_BAD)/scan/sim.log,\
	  $(SIM_NETLIST_OPTIONS) +incdir+$(CHECK_BAD)/scan,$(SCAN_BAD_FINDING))
	@echo "$(CHECK_BAD)/scan: failed as expected"

XRESET_BAD = tests/cases/xreset_bad
.PHONY: check-xreset-bad
check-xreset-bad:
	@mkdir -p $(CHECK_BAD)
	printf '%s\n' $(XRESET_BAD)/tlsrx.sv tests/xreset/xreset_tb.sv > $(CHECK_BAD)/xreset.f
	$(call sim_fail,$(CHECK_BAD)/xreset.f,xreset_tb,$(CHECK_BAD)/xreset.log,,"in_ready x")
	@echo "$(CHECK_BAD)/xreset: failed as expected"

REGISTER_COPIES_BAD = tests/cases/register_copies_bad
.PHONY: check-register-copies-bad
check-register-copies-bad:
	@mkdir -p $(CHECK_BAD)
	@if python3 scripts/register_copies.py $(REGISTER_COPIES_BAD)/netlist.v $(REGISTER_COPIES) > $(CHECK_BAD)/register_copies.log 2>&1; \
	  then cat $(CHECK_BAD)/register_copies.log; echo "$(CHECK_BAD)/register_copies.log: the bad case passed"; exit 1; fi
	@grep -q '^FAIL u_combine.power_response: 127 of 128 registers, missing bits 77$$' $(CHECK_BAD)/register_copies.log || \
	  { cat $(CHECK_BAD)/register_copies.log; echo "$(CHECK_BAD)/register_copies.log: the missing bit 77 is not reported"; exit 1; }
	@echo "$(CHECK_BAD)/register_copies.log: failed as expected"

# The lane case holds one fault of each kind. Its netlist holds a spare flip-flop whose SE takes
# scan_en, which the scan enable check must name.
SPARE_BAD = tests/cases/spare_check_bad
SPARE_BAD_FINDINGS = "input spare_c000_nand2x1_1/A is on stray, not on spare_c000_low" \
  "output spare_c000_nor2x1_1/Y is connected to used" \
  "spare_c000_sdfhx1_1/CLK is clocked through clock gate u_gate" \
  "spare_c000_bufx4_2 is [0-9.]+ um from the centre of spare_c000" \
  "logic cell u_far is [0-9.]+ um from the nearest cluster centre, over 25" \
  "cluster spare_c001 is missing spare_c001_xor2x2_1" \
  "spare_c001_invx2_1 is INVx2_ASAP7_75t_SL, not INVx2_ASAP7_75t_L"

.PHONY: check-spares-bad
check-spares-bad:
	$(call check_fail,CHECK_LEVEL=lane CHECK_DB=$(SPARE_BAD)/lane.def CHECK_LEFS="$(CHECK_BAD_LEFS)",\
	  scripts/spare_check.tcl,$(CHECK_BAD)/spares.log,$(SPARE_BAD_FINDINGS))
	@if python3 scripts/scan_enable_check.py $(SPARE_BAD)/scan_enable.v spare_bad > $(CHECK_BAD)/spares_scan_enable.log 2>&1; \
	  then cat $(CHECK_BAD)/spares_scan_enable.log; echo "$(CHECK_BAD)/spares_scan_enable.log: the bad case passed"; exit 1; fi
	@grep -q '^SCAN ENABLE CHECK FAIL: 1 spare flip-flops .* spare_c000_sdfhx1_2/SE$$' $(CHECK_BAD)/spares_scan_enable.log || \
	  { cat $(CHECK_BAD)/spares_scan_enable.log; echo "$(CHECK_BAD)/spares_scan_enable.log: spare_c000_sdfhx1_2/SE is not reported"; exit 1; }
	@echo "$(CHECK_BAD)/spares_scan_enable.log: failed as expected"
