# FUNCTIONAL ECO 1
# Release 1.0 stays as it is in the checkout. The patch in eco/ goes onto a copy of the files it
# touches, which synthesis reads; the cones that the patch changes then go into release 1.0's
# routed top, and the lanes are not touched.
ECO1_DIR = build/eco1
ECO1_TREE = $(ECO1_DIR)/tree
ECO1_PATCH = eco/tlsrx_eco1.patch
ECO1_COPIED = rtl tb model tests design.json
ECO1_SOURCES = $(addprefix $(ECO1_TREE)/,$(TOP_SOURCES))
ECO1_SYNTH = $(ECO1_DIR)/synth/synth.v
ECO1_EDITS = $(ECO1_DIR)/cones/edits.tcl
ECO1_RESULTS = $(top_WORK)/results/asap7/tlsrx/eco1
ECO1_EXPORT = $(CURDIR)/build/tlsrx_eco1

# TREE
$(ECO1_TREE)/design.json: $(ECO1_PATCH) $(shell find $(ECO1_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE)
	cp -r $(ECO1_COPIED) $(ECO1_TREE)/
	patch -d $(ECO1_TREE) -p1 --forward --no-backup-if-mismatch --quiet < $(ECO1_PATCH)

$(ECO1_DIR)/design.json: $(ECO1_TREE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO1_TREE) $@

.PHONY: eco1-tree
eco1-tree: $(ECO1_DIR)/design.json

# SYNTHESIS
# The same script and settings as release 1.0's top.
$(ECO1_SYNTH): $(ECO1_TREE)/design.json tools/synth.tcl constraints/tlsrx.sdc constraints/long_life.sdc
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_ENV) BLACKBOX=tlsrx_lane gatesyn tools/synth.tcl tlsrx $(@D) constraints/tlsrx.sdc $(ECO1_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells_by_unit.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

# CHANGED CONES
# Against release 1.0's synthesized top, from the same script. eqcheck compares the two netlists
# register by register and lists the points that it finds to differ; it cannot end in a proof,
# since the new registers have no partner (exit 2), and only its list is used. scripts/eco_cones.py
# adds what its own comparison finds.
ECO1_LIBS = $(EQ_CELL_LIBS)
ECO1_LEFS = $(lane_FINAL)/tlsrx_lane.lef $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef
ECO1_DIFF = $(ECO1_DIR)/diff
ECO1_DIFF_LIBS = $(ECO1_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram_256x64.lib \
  $(lane_FINAL)/tlsrx_lane_slow.lib

$(ECO1_DIFF)/report.json: $(ECO1_SYNTH) $(TOP_NETLIST) $(lane_FINAL)/tlsrx_lane_slow.lib
	rm -rf $(ECO1_DIFF) && mkdir -p $(ECO1_DIFF)/in
	cp $(TOP_NETLIST) $(ECO1_DIFF)/in/old.v
	cp $(ECO1_SYNTH) $(ECO1_DIFF)/in/new.v
	printf '%s\n' "input_paths: ['in/old.v', 'in/new.v']" "verilog_design1_top: 'tlsrx'" "verilog_design2_top: 'tlsrx'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(ECO1_DIFF_LIBS),'$(lib)'))]" \
	  'registers: paired' "clock: ['clk_core', 'clk_fabric']" 'control_rule: off' 'search: points' \
	  'max_reported_differences: 5000' 'threads: $(EQ_THREADS)' 'budget_wall_s: 900' \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(ECO1_DIFF)/job.yaml
	cd -P $(ECO1_DIFF) && timeout 1200 $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | cut -c1-300; \
	  if [ $$status -gt 2 ] || [ ! -s report.json ]; then echo "eqcheck exit $$status"; exit 1; fi

$(ECO1_EDITS): $(ECO1_SYNTH) $(TOP_NETLIST) $(ECO1_DIFF)/report.json scripts/eco_cones.py $(lane_FINAL)/tlsrx_lane.lef
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO1_SYNTH) $(addprefix --lib ,$(ECO1_LIBS)) \
	  $(addprefix --lef ,$(ECO1_LEFS)) --known $(ECO1_DIFF)/report.json --out $(@D) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	cat $(@D).log

# LAYOUT
# The edit on release 1.0's routed top, with its repair and route rounds, written as the fill stage
# of the eco1 variant, which the flow's final report and stream then finish.
$(ECO1_RESULTS)/6_1_fill.odb: $(top_FINAL)/6_final.odb $(ECO1_EDITS) flow/eco1/edit.tcl $(TOP_SDC)
	$(top_FLOW) run FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco1/edit.tcl RUN_LOG_NAME_STEM=eco1_edit \
	  ECO_SOURCE=$(top_FINAL)/6_final.odb ECO_SDC=$(TOP_SDC) ECO_EDITS=$(CURDIR)/$(ECO1_EDITS) PROJECT_DIR=$(CURDIR)

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb $(lane_EXPORT)/final.gds
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(top_FLOW) FLOW_VARIANT=eco1 do-6_report do-gds

# EXPORT
$(ECO1_EXPORT)/final.def: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_EXPORT)/final.gds: $(ECO1_RESULTS)/6_final.odb flow/common/gds_pins.py
	mkdir -p $(@D)
	klayout -zz -rd tech_file=$(ASAP7_LYT) -rd in_file=$(ECO1_RESULTS)/6_final.gds -rd out_file=$@ \
	  -rd cells="tlsrx tlsrx_lane" -r flow/common/gds_pins.py

$(ECO1_EXPORT)/views/tlsrx.v $(ECO1_EXPORT)/views/tlsrx.spef: $(ECO1_EXPORT)/views/tlsrx.%: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.$* $@

.PHONY: eco1-layout
eco1-layout: $(ECO1_EXPORT)/final.def $(ECO1_EXPORT)/final.gds $(ECO1_EXPORT)/views/tlsrx.v \
  $(ECO1_EXPORT)/views/tlsrx.spef

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the lanes and SRAMs as boxes, guided by
# the stages of the patched synthesis. Scan is held off and the scan outputs are gone from both.
ECO1_EQ = $(ECO1_DIR)/eq
# The top's RTL instantiates the kit's clock gate and, in its reset synchronizers, an AO22 cell.
ECO1_EQ_REF_LIBS = $(ECO1_DIFF_LIBS)

$(ECO1_EQ)/in/ref.v: $(ECO1_TREE)/design.json
	@mkdir -p $(@D)
	$(EQ_REF_EXE) ref --top tlsrx --blackbox tlsrx_lane $(addprefix --lib ,$(ECO1_EQ_REF_LIBS)) --remove-port scan_out \
	  --threads $(EQ_THREADS) --findings $(ECO1_EQ)/ref.findings -o $@ $(ECO1_SOURCES) > $(ECO1_EQ)/ref.log 2>&1 \
	  || { tail -n 20 $(ECO1_EQ)/ref.log; rm -f $@; exit 1; }
	grep -v '^\(wire\|file\|module\|memory\|box\) ' $(ECO1_EQ)/ref.findings || true

$(ECO1_EQ)/in/net.v: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	  'foreach bterm [$$block getBTerms] {' \
	  '  if { [string match {scan_out*} [$$bterm getName]] } { odb::dbBTerm_destroy $$bterm }' \
	  '}' 'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(ECO1_EQ)/net.tcl
	$(EQ_PNR_EXE) -exit -no_init -threads $(EQ_THREADS) $(ECO1_EQ)/net.tcl > $(ECO1_EQ)/net.log 2>&1 \
	  || { tail -n 20 $(ECO1_EQ)/net.log; rm -f $@; exit 1; }
	if grep -qE '^ *output .*scan_out' $@; then echo "$@ still has the port scan_out"; rm -f $@; exit 1; fi

# Without the resets named, the first trial used up 900 s looking for a relation between the
# registers from any start; with them, the second used up 1,700 s and asked for registers that no
# reset sets (the data registers of the pipelines) to be taken as chosen after the reset.
ECO1_EQ_BUDGET_S ?= 2400

.PHONY: eco1-equivalence
eco1-equivalence: EQ_BUDGET_S = $(ECO1_EQ_BUDGET_S)
eco1-equivalence: $(ECO1_EQ)/in/ref.v $(ECO1_EQ)/in/net.v
	rm -rf $(ECO1_EQ)/in/stages && cp -r $(ECO1_DIR)/synth/stages $(ECO1_EQ)/in/stages
	printf '%s\n' 'input_paths:' "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tlsrx'" "verilog_design2_top: 'tlsrx'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(ECO1_DIFF_LIBS),'$(lib)'))]" \
	  'mode: replace' 'golden_x: free' 'coarse_cells: true' "clock: ['clk_core', 'clk_fabric']" 'control_rule: off' \
	  'reset: {rst_core_n: 0, rst_fabric_n: 0}' 'reset_cycles: 4' 'unset_registers: chosen_after_reset' 'constants: {scan_en: 0}' "hints: ['in/stages']" \
	  'threads: $(EQ_THREADS)' 'budget_wall_s: $(EQ_BUDGET_S)' \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(ECO1_EQ)/job.yaml
	$(call eq_run,$(ECO1_EQ),eqcheck.out)

# LANES AS RELEASED
# The ECO reads the lane's stream, abstract and timing views from release 1.0's build. The stream
# must be the one that the lane's own sign-off judged, and the abstract and timing views must
# equal release 1.0's, whose checksums eco/lane_release_1.0.sha256 keeps.
.PHONY: eco1-lanes
eco1-lanes:
	$(lane_report_check)
	sha256sum --check --strict eco/lane_release_1.0.sha256

# PROJECT CHECKS ON THE ECO LAYOUT
# The clock check, flat timing with the lanes, cell mix, scan chains and scan enable, and the
# four-state reset runs on the patched RTL and its synthesized netlist.
ECO1_CHECKS = CHECK_TOP_RESULTS=$(ECO1_RESULTS) CHECK_DIR=build/checks_eco1 \
  XRESET_RTL="$(ECO1_SOURCES)" XRESET_TOP_NETLIST=$(ECO1_SYNTH)

.PHONY: eco1-checks
eco1-checks: $(ECO1_RESULTS)/6_final.odb $(ECO1_EXPORT)/views/tlsrx.v
	$(MAKE) checks-top check-xreset-rtl check-xreset-netlist $(ECO1_CHECKS)
	python3 scripts/scan_enable_check.py $(ECO1_EXPORT)/views/tlsrx.v tlsrx tlsrx_lane

# SATURATION
# The patched bench's tag_saturate run takes TAG_FAILURES to 0xFFFF and past it. It is too long
# for the sign-off's bench runs, so it runs here, in the simulator.
ECO1_SATURATION = $(ECO1_DIR)/saturation

.PHONY: eco1-saturation
eco1-saturation: $(ECO1_TREE)/design.json $(SIM_CELLS)
	@mkdir -p $(ECO1_SATURATION)
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(ECO1_SOURCES) $(ECO1_TREE)/tb/tlsrx_tb_ports.sv $(ECO1_TREE)/tb/tlsrx_tb.sv \
	  > $(ECO1_SATURATION)/files.f
	timeout $(SIM_TIMEOUT) $(SIM) sim -f $(ECO1_SATURATION)/files.f --top tlsrx_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) +test=tag_saturate +cases=$(ECO1_TREE)/tests/cases +period_ns=0.943 \
	  > $(ECO1_SATURATION)/sim.log 2>&1; status=$$?; tail -n 8 $(ECO1_SATURATION)/sim.log; test $$status -eq 0
	grep -q '^BENCH PASS' $(ECO1_SATURATION)/sim.log && ! grep -q 'BENCH FAIL' $(ECO1_SATURATION)/sim.log

# HAND-OFF VIEWS
# Release 1.1's top views come from the ECO's database, each timing view in a session of its own
# corner as for release 1.0 (tools/handoff.mk collects them).
eco1_FINAL = $(ECO1_RESULTS)
eco1_EXPORT = $(ECO1_EXPORT)
ECO1_VIEWS = $(top_FLOW) run FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl SDC_VIEWS=1 \
  VIEWS_STAGE=6_final VIEWS_SDC=$(TOP_SDC)

$(ECO1_RESULTS)/tlsrx_slow.lib $(ECO1_RESULTS)/tlsrx.lef &: $(ECO1_RESULTS)/6_final.odb flow/common/views.tcl $(TOP_SDC)
	$(ECO1_VIEWS) RUN_LOG_NAME_STEM=views_slow CORNERS=slow SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow

$(ECO1_RESULTS)/tlsrx_typical.lib: $(ECO1_RESULTS)/6_final.odb flow/common/views.tcl $(TOP_SDC) \
    $(lane_FINAL)/tlsrx_lane_typical.lib
	$(ECO1_VIEWS) RUN_LOG_NAME_STEM=views_typical CORNERS=typical SIGNOFF_CORNER=TT SIGNOFF_ROLE=typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(LANE_ABSTRACT_DIR)/tlsrx_lane_typical.lib $$(subst _SS_,_TT_,$$(RVT_LIBS_SLOW))'

$(ECO1_RESULTS)/tlsrx_fast.lib: $(ECO1_RESULTS)/6_final.odb flow/common/views.tcl $(TOP_SDC)
	$(ECO1_VIEWS) RUN_LOG_NAME_STEM=views_fast CORNERS=fast SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast

$(ECO1_EXPORT)/views/tlsrx_func.sdc $(ECO1_EXPORT)/views/tlsrx_shift.sdc: $(ECO1_EXPORT)/views/tlsrx_%.sdc: \
    $(ECO1_RESULTS)/6_final.odb flow/common/handoff_sdc.tcl $(TOP_SDC)
	mkdir -p $(@D)
	$(top_FLOW) run FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  CORNERS=slow SIGNOFF_MODE=$* SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow HANDOFF_SDC=$(TOP_SDC) HANDOFF_OUT=$@
