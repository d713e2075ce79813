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
ECO1_EDITED = $(ECO1_RESULTS)/eco1_edit.odb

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
	  grep -h 'Verdict' $(ECO1_DIFF)/eqcheck.out | cut -c1-300; \
	  if [ $$status -gt 2 ] || [ ! -s $(ECO1_DIFF)/report.json ]; then echo "eqcheck exit $$status"; exit 1; fi

$(ECO1_EDITS): $(ECO1_SYNTH) $(TOP_NETLIST) $(ECO1_DIFF)/report.json scripts/eco_cones.py $(lane_FINAL)/tlsrx_lane.lef
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO1_SYNTH) $(addprefix --lib ,$(ECO1_LIBS)) \
	  $(addprefix --lef ,$(ECO1_LEFS)) --known $(ECO1_DIFF)/report.json --out $(@D) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	cat $(@D).log

# LAYOUT
# The edit on release 1.0's routed top, a round of the routed-database repair on its result, and
# the flow's final report and stream as the eco1 variant.
$(ECO1_EDITED): $(top_FINAL)/6_final.odb $(ECO1_EDITS) flow/eco1/edit.tcl $(TOP_SDC)
	$(top_FLOW) run FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco1/edit.tcl RUN_LOG_NAME_STEM=eco1_edit \
	  ECO_SOURCE=$(top_FINAL)/6_final.odb ECO_SDC=$(TOP_SDC) ECO_EDITS=$(CURDIR)/$(ECO1_EDITS) ECO_EDITED=$@ \
	  PROJECT_DIR=$(CURDIR)

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_EDITED) flow/common/eco.tcl
	$(top_FLOW) run FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco1_repair \
	  ECO_SOURCE=$(ECO1_EDITED) ECO_SDC=$(TOP_SDC)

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

# LANES AS RELEASED
# The ECO reads the lane's stream, abstract and timing views from release 1.0's build, and these
# must equal the files that release 1.0's sign-off judged.
ECO1_LANE_FILES = $(lane_EXPORT)/final.gds $(lane_FINAL)/tlsrx_lane.lef $(lane_FINAL)/tlsrx_lane_slow.lib \
  $(lane_FINAL)/tlsrx_lane_typical.lib $(lane_FINAL)/tlsrx_lane_fast.lib
