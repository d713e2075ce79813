# EQUIVALENCE
# The lane's placed netlist against its RTL, guided by the stages of the same synthesis run.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder of each job with its inputs one folder below.
EQ_DIR ?= build/eq
EQ_THREADS ?= 8
EQ_BUDGET_S ?= 900
EQ_EXE ?= eqcheck
EQ_REF_EXE ?= gatesyn
EQ_PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth

# LIBRARIES
# The cells that synthesis and the layout may use, at one corner, since only their function counts.
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)
EQ_LANE_MACROS = $(addprefix $(EQ_LIB_DIR)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram7_256x32.lib)

# The RTL instantiates only the RVT clock gate and the SRAM macros.
EQ_LANE_REF_LIBS = $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*) $(EQ_LANE_MACROS)

EQ_LANE = $(EQ_DIR)/lane
EQ_LANE_BAD = $(EQ_DIR)/lane_bad
EQ_LANE_STAGES = $(SYNTH_DIR)/tlsrx_lane/stages
EQ_LANE_DB = $(lane_RESULTS)/3_place.odb

# JOB
# $(1) job folder. Scan is held off, and the scan outputs are gone from both sides.
define eq_job
	@mkdir -p $(1)
	printf '%s\n' 'input_paths:' "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tlsrx_lane'" "verilog_design2_top: 'tlsrx_lane'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_CELL_LIBS) $(EQ_LANE_MACROS),'$(lib)'))]" \
	  'mode: replace' 'golden_x: free' 'coarse_cells: true' "clock: ['clk_core']" 'constants: {scan_en: 0}' \
	  "hints: ['in/stages']" 'threads: $(EQ_THREADS)' 'budget_wall_s: $(EQ_BUDGET_S)' \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef
comma := ,
space := $(subst ,, )

# $(1) job folder, $(2) log. Only exit 0 is a proof; 2 is no answer and fails too.
define eq_run
	cd -P $(1) && timeout $$(( $(EQ_BUDGET_S) + 300 )) $(EQ_EXE) --config job.yaml > $(2) 2>&1; \
	  status=$$?; grep -h 'Verdict' $(2) | cut -c1-600; echo "eqcheck exit $$status"; test $$status -eq 0
endef

# REFERENCE
$(EQ_LANE)/in/ref.v: $(LANE_SOURCES)
	@mkdir -p $(@D)
	$(EQ_REF_EXE) ref --top tlsrx_lane $(addprefix --lib ,$(EQ_LANE_REF_LIBS)) --remove-port scan_out \
	  --threads $(EQ_THREADS) --findings $(EQ_LANE)/ref.findings -o $@ $(LANE_SOURCES) > $(EQ_LANE)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_LANE)/ref.log; rm -f $@; exit 1; }
	grep -v '^\(wire\|file\|module\|memory\) ' $(EQ_LANE)/ref.findings || true

# NETLIST
# Written from the placed database with the scan chains stitched. The scan outputs are taken off
# this copy, and tap cells, which have no function, are left out.
$(EQ_LANE)/in/net.v: $(EQ_LANE_DB)
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	  'foreach bterm [$$block getBTerms] {' \
	  '  if { [string match {scan_out*} [$$bterm getName]] } { odb::dbBTerm_destroy $$bterm }' \
	  '}' 'write_verilog -remove_cells {TAPCELL*} $@' > $(EQ_LANE)/net.tcl
	$(EQ_PNR_EXE) -exit -no_init -threads $(EQ_THREADS) $(EQ_LANE)/net.tcl > $(EQ_LANE)/net.log 2>&1 \
	  || { tail -n 20 $(EQ_LANE)/net.log; rm -f $@; exit 1; }
	if grep -q 'scan_out' $@; then echo "$@ still has scan_out"; rm -f $@; exit 1; fi

$(EQ_LANE)/in/stages/hints.lec: $(SYNTH_DIR)/tlsrx_lane/synth.v
	rm -rf $(EQ_LANE)/in/stages
	@mkdir -p $(EQ_LANE)/in
	cp -r $(EQ_LANE_STAGES) $(EQ_LANE)/in/stages
	test -f $@

# PROOF
.PHONY: eq-lane eq-lane-bad
eq-lane: $(EQ_LANE)/in/ref.v $(EQ_LANE)/in/net.v $(EQ_LANE)/in/stages/hints.lec
	$(call eq_job,$(EQ_LANE))
	$(call eq_run,$(EQ_LANE),eqcheck.out)

# BAD CASE
# The buffer that drives lout_valid turned into an inverter must be found unequal (exit 1).
# Release 1.2's case turned the netlist's first XOR2x2 into an XNOR. In lane-9's netlist that is a
# comparator bit ahead of an OR4, and eqcheck left it undecided after 794 s of a CI run that shared
# the machine with a sign-off run, so the case now inverts an output that differs in the first cycle.
eq-lane-bad: $(EQ_LANE)/in/ref.v $(EQ_LANE)/in/net.v $(EQ_LANE)/in/stages/hints.lec
	rm -rf $(EQ_LANE_BAD) && mkdir -p $(EQ_LANE_BAD)/in
	cp -r $(EQ_LANE)/in/ref.v $(EQ_LANE)/in/ref.v.boxes $(EQ_LANE)/in/stages $(EQ_LANE_BAD)/in/
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  bad, count = re.subn(r'^ BUF\w+ (\S+ \(\.A\(\S+\),\s+\.Y\(lout_valid\)\);)', r' INVx2_ASAP7_75t_L \1', text, flags=re.M); \
	  sys.exit('no buffer drives lout_valid') if count != 1 else open(sys.argv[2], 'w').write(bad)" \
	  $(EQ_LANE)/in/net.v $(EQ_LANE_BAD)/in/net.v
	! cmp -s $(EQ_LANE)/in/net.v $(EQ_LANE_BAD)/in/net.v
	$(call eq_job,$(EQ_LANE_BAD))
	cd -P $(EQ_LANE_BAD) && timeout $$(( $(EQ_BUDGET_S) + 300 )) $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out | cut -c1-200; \
	  if [ $$status -eq 1 ]; then echo "$(EQ_LANE_BAD): found unequal as expected"; \
	  else echo "$(EQ_LANE_BAD): eqcheck exit $$status, where 1 was expected"; exit 1; fi

# RELEASE 1.2
# The combine unit against its version in release 1.2's commit. The tracker's function changes in
# release 1.5, so it is no longer compared. eqcheck takes
# no RTL as the candidate (REJECTED, candidate-unparsable: parameters on an instance), so each
# version is synthesized alone with tools/synth.tcl, which keeps every register, and the two
# netlists are compared. The golden's sources all come from the release commit.
EQ_RELEASE_COMMIT = 5760eb6
EQ_RELEASE = $(EQ_DIR)/release
EQ_RELEASE_BUDGET_S ?= 300
EQ_RELEASE_LIBS = $(EQ_CELL_LIBS) $(addprefix $(EQ_LIB_DIR)/,fakeram_256x128.lib)

EQ_RELEASE_MODULES = tlsrx_combine
EQ_SOURCES_tlsrx_combine = rtl/common/tlsrx_gf128_mul.sv rtl/common/tlsrx_gf128_square.sv \
  rtl/common/tlsrx_gf128_step.sv rtl/top/tlsrx_combine.sv

# The combine unit's power_response is a copy of power with the same next state and no reset, so
# the registers are left free and the copy may differ from power only before the first clock edge.
EQ_CLAIM_tlsrx_combine = 'mode: settled' 'settle_ticks: 1'

$(EQ_RELEASE)/source/commit.txt:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive -o $(@D)/rtl.tar $(EQ_RELEASE_COMMIT) rtl
	tar -xf $(@D)/rtl.tar -C $(@D)
	echo $(EQ_RELEASE_COMMIT) > $@

$(EQ_RELEASE)/module.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk -period 943 [get_ports clk]' > $@

# $(1) module, $(2) output folder, $(3) sources
define eq_release_synth
	rm -rf $(2) && mkdir -p $(2)
	$(SYNTH_ENV) gatesyn tools/synth.tcl $(1) $(2) $(EQ_RELEASE)/module.sdc $(3) \
	  > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }
endef

# $(1) job folder, $(2) module, $(3) claim
define eq_release_job
	printf '%s\n' 'input_paths: [in/release.v, in/present.v]' "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_RELEASE_LIBS),'$(lib)'))]" \
	  $(3) "clock: ['clk']" 'threads: $(EQ_THREADS)' 'budget_wall_s: $(EQ_RELEASE_BUDGET_S)' \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef

# $(1) module
define eq_release_rules
$(EQ_RELEASE)/$(1)/in/release.v: $(EQ_RELEASE)/source/commit.txt $(EQ_RELEASE)/module.sdc tools/synth.tcl
	$$(call eq_release_synth,$(1),$(EQ_RELEASE)/$(1)/release,$(addprefix $(EQ_RELEASE)/source/,$(EQ_SOURCES_$(1))))
	@mkdir -p $$(@D)
	cp $(EQ_RELEASE)/$(1)/release/synth.v $$@

$(EQ_RELEASE)/$(1)/in/present.v: $(EQ_SOURCES_$(1)) $(EQ_RELEASE)/module.sdc tools/synth.tcl
	$$(call eq_release_synth,$(1),$(EQ_RELEASE)/$(1)/present,$(EQ_SOURCES_$(1)))
	@mkdir -p $$(@D)
	cp $(EQ_RELEASE)/$(1)/present/synth.v $$@
endef
$(foreach module,$(EQ_RELEASE_MODULES),$(eval $(call eq_release_rules,$(module))))

.PHONY: eq-release eq-release-bad
eq-release: $(foreach module,$(EQ_RELEASE_MODULES),$(EQ_RELEASE)/$(module)/in/release.v $(EQ_RELEASE)/$(module)/in/present.v)
	$(call eq_release_job,$(EQ_RELEASE)/tlsrx_combine,tlsrx_combine,$(EQ_CLAIM_tlsrx_combine))
	$(call eq_run,$(EQ_RELEASE)/tlsrx_combine,eqcheck.out)

# BAD CASE
# The combine unit with the copy's next state unmasked during a start must be found unequal
# (exit 1): rsp_result then carries the last result ORed into the new G for a cycle.
EQ_RELEASE_BAD = $(EQ_RELEASE)/combine_bad
eq-release-bad: $(EQ_RELEASE)/tlsrx_combine/in/release.v
	rm -rf $(EQ_RELEASE_BAD) && mkdir -p $(EQ_RELEASE_BAD)/in
	sed 's/^\( *power_response <= selected_g | \)(power_step & {128{!pop}});/\1power_step;/' \
	  rtl/top/tlsrx_combine.sv > $(EQ_RELEASE_BAD)/tlsrx_combine.sv
	! cmp -s rtl/top/tlsrx_combine.sv $(EQ_RELEASE_BAD)/tlsrx_combine.sv
	$(call eq_release_synth,tlsrx_combine,$(EQ_RELEASE_BAD)/present,\
	  $(filter-out rtl/top/tlsrx_combine.sv,$(EQ_SOURCES_tlsrx_combine)) $(EQ_RELEASE_BAD)/tlsrx_combine.sv)
	cp $(EQ_RELEASE)/tlsrx_combine/in/release.v $(EQ_RELEASE_BAD)/in/release.v
	cp $(EQ_RELEASE_BAD)/present/synth.v $(EQ_RELEASE_BAD)/in/present.v
	$(call eq_release_job,$(EQ_RELEASE_BAD),tlsrx_combine,$(EQ_CLAIM_tlsrx_combine))
	cd -P $(EQ_RELEASE_BAD) && timeout $$(( $(EQ_RELEASE_BUDGET_S) + 120 )) $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out | cut -c1-200; \
	  if [ $$status -eq 1 ]; then echo "$(EQ_RELEASE_BAD): found unequal as expected"; \
	  else echo "$(EQ_RELEASE_BAD): eqcheck exit $$status, where 1 was expected"; exit 1; fi
