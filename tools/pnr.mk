PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= $(CURDIR)/build/pnr
SIGNOFF_MODE ?= func

# The flow times both corners in one session, so the slow corner's constraints, the aging
# derate included, stand for both. That is pessimistic for hold at the fast corner.
SIGNOFF_CORNER ?= SS
SIGNOFF_ROLE ?= slow
PNR_ABSTRACT_SOURCE ?= 6_final

# The ECO stage takes each level's routed database to its export, and passes it through unchanged
# where nothing misses. The lane needs it too since its pins moved into windows (lane-9): laypnr's
# timer holds scan_en constant in func and never saw the slew of its buffer tree, which sign-off
# read at 102 ps on 11 pins. The ECO judges slew with the case analysis lifted.
LANE_ECO ?= 1
TOP_ECO ?= 1

LANE_NETLIST ?= $(CURDIR)/build/synth/tlsrx_lane/synth.v
LANE_SDC ?= $(CURDIR)/constraints/tlsrx_lane.sdc
TOP_NETLIST ?= $(CURDIR)/build/synth/tlsrx/synth.v
TOP_SDC ?= $(CURDIR)/constraints/tlsrx.sdc
# Both levels' constraints source this file from their own folder, so it goes beside each copy.
LONG_LIFE_SDC = $(CURDIR)/constraints/long_life.sdc

export SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE

# LEVELS
# $(1) level, $(2) design name, $(3) flow folder, $(4) netlist, $(5) SDC, $(6) ECO switch,
# $(7) more variables
define pnr_level
$(1)_WORK := $(PNR_DIR)/$(1)
$(1)_RESULTS := $(PNR_DIR)/$(1)/results/asap7/$(2)/base
$(1)_LOGS := $(PNR_DIR)/$(1)/logs/asap7/$(2)/base
$(1)_ECO_RESULTS := $(PNR_DIR)/$(1)/results/asap7/$(2)/eco
$(1)_VARIANT := $(if $(filter 1,$(6)),eco,base)
$(1)_FINAL := $(PNR_DIR)/$(1)/results/asap7/$(2)/$(if $(filter 1,$(6)),eco,base)
$(1)_FINAL_LOGS := $(PNR_DIR)/$(1)/logs/asap7/$(2)/$(if $(filter 1,$(6)),eco,base)
$(1)_EXPORT := $(CURDIR)/build/$(2)
$(1)_FLOW := $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(3)/config.mk WORK_HOME=$(PNR_DIR)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(4) SDC_FILE=$(5) $(7)
endef

$(eval $(call pnr_level,lane,tlsrx_lane,flow/lane,$(LANE_NETLIST),$(LANE_SDC),$(LANE_ECO),))
# The top's arm has about ten times its cells' area free, so its repairs price area low: at
# laypnr's default price, repair_timing stopped 19 ps short on the top-7 trial's ECO (RSZ-9933).
TOP_PNR_SETTINGS = PNR_AREA_PER_PERIOD=20
$(eval $(call pnr_level,top,tlsrx,flow/top,$(TOP_NETLIST),$(TOP_SDC),$(TOP_ECO),\
  LANE_ABSTRACT_DIR=$(lane_FINAL) LANE_CLOCK_REPORT=$(lane_WORK)/clock_slow.log LANE_GDS=$(lane_EXPORT)/final.gds \
  $(TOP_PNR_SETTINGS)))

# CONTENT HASHES
# laypnr runs the stages of the OpenROAD flow scripts in place of openroad. A stage
# runs again only when the content of its inputs changes: its hash file is rewritten
# only when the hash of its inputs and of the stage before differ, and its result
# depends on that file. The flow's do- targets skip the flow's own timestamp rules.
# $(1) hash file, $(2) input files, $(3) hash file of the stage before
define content_hash
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(3) > /dev/null
	@{ echo "$(2) $(SIGNOFF_MODE)"; cat $(2) $(3) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(ASAP7_LEF)/fakeram*.lef)
top_PICTURE_LEFS = $(lane_FINAL)/tlsrx_lane.lef
lane_PICTURE_LAYERS = M5 M6
top_PICTURE_LAYERS = M9

FLOORPLAN_HOOKS = flow/common/scan_replace.tcl
PLACE_HOOKS = flow/common/scan_stitch.tcl flow/common/spares.tcl
CTS_HOOKS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/sram_clocks.tcl
LEVEL_FLOORPLAN = pins.tcl macros.tcl registers.tcl pdn.tcl bumps.tcl parasitics.tcl post_floorplan.tcl
LEVEL_PLACE = steiner.tcl post_global_place.tcl post_resize.tcl
LEVEL_CTS = pre_cts.tcl post_cts.tcl clock_trunk.tcl clock_balance.tcl
ROUTE_HOOKS = flow/common/trunk_layers.tcl
LEVEL_ROUTE = global_route.tcl steiner.tcl

# STAGES
# $(1) level, $(2) design name, $(3) flow folder, $(4) netlist, $(5) SDC, $(6) views of blocks,
# $(7) cells of hardened blocks, $(8) views that the level hands on, $(9) streams of blocks
define pnr_stages
$(call content_hash,$$($(1)_WORK)/synth.hash,$(4) $(5) $(LONG_LIFE_SDC) $(6))
$(call content_hash,$$($(1)_WORK)/floorplan.hash,$(3)/config.mk $$(wildcard $(addprefix $(3)/,$(LEVEL_FLOORPLAN))) $(FLOORPLAN_HOOKS),$$($(1)_WORK)/synth.hash)
$(call content_hash,$$($(1)_WORK)/place.hash,$(3)/config.mk $(PLACE_HOOKS) $$(wildcard $(addprefix $(3)/,$(LEVEL_PLACE))),$$($(1)_WORK)/floorplan.hash)
$(call content_hash,$$($(1)_WORK)/cts.hash,$(3)/config.mk $(CTS_HOOKS) $$(wildcard $(addprefix $(3)/,$(LEVEL_CTS))),$$($(1)_WORK)/place.hash)
$(call content_hash,$$($(1)_WORK)/route.hash,$(3)/config.mk $(ROUTE_HOOKS) $$(wildcard $(addprefix $(3)/,$(LEVEL_ROUTE))),$$($(1)_WORK)/cts.hash)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_WORK)/synth.hash
	mkdir -p $$(@D)
	cp $(4) $$(@D)/1_2_yosys.v
	cp $(5) $$(@D)/1_2_yosys.sdc
	cp $(LONG_LIFE_SDC) $$(@D)/
	$$($(1)_FLOW) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_WORK)/floorplan.hash $$($(1)_RESULTS)/1_synth.odb
	$$($(1)_FLOW) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_WORK)/place.hash $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_FLOW) do-place

$$($(1)_WORK)/place_checks.log: $$($(1)_RESULTS)/3_place.odb flow/common/place_checks.tcl
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
	  RUN_LOG_NAME_STEM=place_checks CHECK_SDC=$(5) CHECK_STAGE=3_place
	cp $$($(1)_LOGS)/place_checks.log $$@

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_WORK)/cts.hash $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) do-cts

$$($(1)_RESULTS)/5_route.odb: $$($(1)_WORK)/route.hash $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_FLOW) do-route

# Global route alone, where layout trials are judged.
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_WORK)/route.hash $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_FLOW) do-grt

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$(wildcard $(3)/final_report.tcl) $(9)
	$$($(1)_FLOW) do-finish do-gds

# ECO
# A round of repair on the routed database, written as the fill stage of the eco variant, which
# the flow's final report and stream then finish.
$$($(1)_ECO_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/6_final.odb flow/common/eco.tcl $(5)
	$$($(1)_FLOW) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$$($(1)_RESULTS)/6_final.odb ECO_SDC=$(5)

$$($(1)_ECO_RESULTS)/6_final.odb: $$($(1)_ECO_RESULTS)/6_1_fill.odb $(9)
	cp $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/6_final.sdc
	$$($(1)_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb
	echo "read_db $$<; write_def $$@" > $$@.tcl
	$(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $$@.tcl
	rm $$@.tcl

$$($(1)_RESULTS)/%.png: $$($(1)_RESULTS)/%.def
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_VIEW=$$(if $$(findstring floorplan,$$@),floorplan,placement) \
	  PICTURE_LAYERS="$$($(1)_PICTURE_LAYERS)" PICTURE_LEFS="$(PICTURE_LEFS) $$(wildcard $$($(1)_PICTURE_LEFS))" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(PNR_THREADS) scripts/layout_picture.tcl

# Clock layers, insertion delay, skew and slew of the routed level, one session a corner.
$$($(1)_WORK)/clock_slow.log: $$($(1)_FINAL)/6_final.odb flow/common/clock_report.tcl
	$$($(1)_FLOW) run FLOW_VARIANT=$$($(1)_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_slow CORNERS=slow SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
	  CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SDC=$(5) $$(if $(6),CLOCK_BLOCK_REPORT=$(lane_WORK)/clock_slow.log)
	cp $$($(1)_FINAL_LOGS)/clock_slow.log $$@

$$($(1)_WORK)/clock_fast.log: $$($(1)_FINAL)/6_final.odb flow/common/clock_report.tcl
	$$($(1)_FLOW) run FLOW_VARIANT=$$($(1)_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_fast CORNERS=fast SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast \
	  CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SDC=$(5) $$(if $(6),CLOCK_BLOCK_REPORT=$(lane_WORK)/clock_fast.log)
	cp $$($(1)_FINAL_LOGS)/clock_fast.log $$@

# Views for the level above, one session a corner, each from the constraints read with
# SDC_VIEWS set (flow/common/views.tcl says why).
$$($(1)_FINAL)/$(2)_slow.lib $$($(1)_FINAL)/$(2).lef &: $$($(1)_FINAL)/$$(PNR_ABSTRACT_SOURCE).odb \
    flow/common/views.tcl $(5)
	$$($(1)_FLOW) run FLOW_VARIANT=$$($(1)_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_slow CORNERS=slow SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow SDC_VIEWS=1 \
	  VIEWS_STAGE=$$(PNR_ABSTRACT_SOURCE) VIEWS_SDC=$(5)

$$($(1)_FINAL)/$(2)_typical.lib: $$($(1)_FINAL)/$$(PNR_ABSTRACT_SOURCE).odb flow/common/views.tcl $(5)
	$$($(1)_FLOW) run FLOW_VARIANT=$$($(1)_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_typical CORNERS=typical SIGNOFF_CORNER=TT SIGNOFF_ROLE=typical SDC_VIEWS=1 \
	  VIEWS_STAGE=$$(PNR_ABSTRACT_SOURCE) VIEWS_SDC=$(5)

$$($(1)_FINAL)/$(2)_fast.lib: $$($(1)_FINAL)/$$(PNR_ABSTRACT_SOURCE).odb flow/common/views.tcl $(5)
	$$($(1)_FLOW) run FLOW_VARIANT=$$($(1)_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=views_fast CORNERS=fast SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast SDC_VIEWS=1 \
	  VIEWS_STAGE=$$(PNR_ABSTRACT_SOURCE) VIEWS_SDC=$(5)

.PHONY: pnr-$(1)-clock
pnr-$(1)-clock: $$($(1)_WORK)/clock_slow.log $$($(1)_WORK)/clock_fast.log

.PHONY: pnr-$(1)-pictures pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-checks pnr-$(1)-cts pnr-$(1)-grt pnr-$(1)-route
.PHONY: pnr-$(1)-final pnr-$(1)-eco pnr-$(1)-abstract
pnr-$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
pnr-$(1)-place: $$($(1)_RESULTS)/3_place.odb
pnr-$(1)-checks: $$($(1)_WORK)/place_checks.log
pnr-$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
pnr-$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
pnr-$(1)-route: $$($(1)_RESULTS)/5_route.odb
pnr-$(1)-final: $$($(1)_FINAL)/6_final.odb
pnr-$(1)-eco: $$($(1)_ECO_RESULTS)/6_final.odb
pnr-$(1)-abstract: $$($(1)_FINAL)/$(2).lef $$($(1)_FINAL)/$(2)_slow.lib $$($(1)_FINAL)/$(2)_typical.lib \
  $$($(1)_FINAL)/$(2)_fast.lib
pnr-$(1)-pictures: $$($(1)_RESULTS)/2_floorplan.png $$($(1)_RESULTS)/3_place.png

# HAND-OFF
# The routed level goes where its sign-off configuration reads it. The stream of the DEF draws
# ports on the pin purpose alone, so the export copies them onto the metal that the decks read,
# in the level's own cell and in the cells of its hardened blocks.
$$($(1)_EXPORT)/final.def: $$($(1)_FINAL)/6_final.odb
	mkdir -p $$(@D)
	cp $$($(1)_FINAL)/6_final.def $$@

$$($(1)_EXPORT)/final.gds: $$($(1)_FINAL)/6_final.odb flow/common/gds_pins.py
	mkdir -p $$(@D)
	klayout -zz -rd tech_file=$(ASAP7_LYT) -rd in_file=$$($(1)_FINAL)/6_final.gds -rd out_file=$$@ \
	  -rd cells="$(2) $(7)" -r flow/common/gds_pins.py

$$($(1)_EXPORT)/views/$(2).v: $$($(1)_FINAL)/6_final.odb
	mkdir -p $$(@D)
	cp $$($(1)_FINAL)/6_final.v $$@

$$($(1)_EXPORT)/views/$(2).spef: $$($(1)_FINAL)/6_final.odb
	mkdir -p $$(@D)
	cp $$($(1)_FINAL)/6_final.spef $$@

# One constraint file a mode, as the routed level reads them, for the level above.
$$($(1)_EXPORT)/views/$(2)_func.sdc $$($(1)_EXPORT)/views/$(2)_shift.sdc: $$($(1)_EXPORT)/views/$(2)_%.sdc: \
    $$($(1)_FINAL)/6_final.odb flow/common/handoff_sdc.tcl $(5)
	mkdir -p $$(@D)
	$$($(1)_FLOW) run FLOW_VARIANT=$$($(1)_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$$* CORNERS=slow SIGNOFF_MODE=$$* SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
	  HANDOFF_SDC=$(5) HANDOFF_OUT=$$@

ifneq ($(8),)
$$(addprefix $$($(1)_EXPORT)/views/,$(8)): $$($(1)_EXPORT)/views/%: $$($(1)_FINAL)/%
	mkdir -p $$(@D)
	cp $$< $$@
endif

.PHONY: pnr-$(1)-export
pnr-$(1)-export: $$($(1)_EXPORT)/final.def $$($(1)_EXPORT)/final.gds $$($(1)_EXPORT)/views/$(2).v \
  $$($(1)_EXPORT)/views/$(2).spef $$($(1)_EXPORT)/views/$(2)_func.sdc $$($(1)_EXPORT)/views/$(2)_shift.sdc \
  $$(addprefix $$($(1)_EXPORT)/views/,$(8))
endef

ASAP7_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LANE_VIEWS = tlsrx_lane.lef tlsrx_lane_slow.lib tlsrx_lane_typical.lib tlsrx_lane_fast.lib

$(eval $(call pnr_stages,lane,tlsrx_lane,flow/lane,$(LANE_NETLIST),$(LANE_SDC),,,$(LANE_VIEWS)))
$(eval $(call pnr_stages,top,tlsrx,flow/top,$(TOP_NETLIST),$(TOP_SDC),\
  $(lane_FINAL)/tlsrx_lane.lef $(lane_FINAL)/tlsrx_lane_slow.lib $(lane_FINAL)/tlsrx_lane_fast.lib \
  $(lane_WORK)/clock_slow.log $(top_WORK)/settings.txt,tlsrx_lane,,$(lane_EXPORT)/final.gds))

# The top's settings above count among its synthesis stage's inputs.
$(top_WORK)/synth.hash: $(top_WORK)/settings.txt
$(top_WORK)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP_PNR_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOORPLAN CHECKS
# $(1) level, $(2) flow folder
define floorplan_check
.PHONY: pnr-$(1)-check-floorplan
pnr-$(1)-check-floorplan: $$($(1)_RESULTS)/3_place.odb
	CHECK_LEVEL=$(1) CHECK_DB=$$< CHECK_CONFIG=$(2)/config.mk \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) scripts/check_floorplan.tcl
endef
$(eval $(call floorplan_check,lane,flow/lane))
$(eval $(call floorplan_check,top,flow/top))

# The bad case must fail, and with each of these findings.
FLOORPLAN_BAD = tests/cases/floorplan_bad
FLOORPLAN_BAD_FINDINGS = "MAX_ROUTING_LAYER is M7" "is not 2:1" "placed R90" "in the keep-out" \
  "lin_x is on the north edge" "window lout_ starts at 5.00 um, west of the end of window test" "SCAN_MAX_CHAIN is 900" \
  "crosses clock domains" "ff_c .* is not scanned" "ends on ff_b, which samples clk_a"

.PHONY: pnr-check-floorplan-test
pnr-check-floorplan-test:
	mkdir -p $(PNR_DIR)
	if CHECK_LEVEL=lane CHECK_DB=$(FLOORPLAN_BAD)/lane.def CHECK_CONFIG=$(FLOORPLAN_BAD)/config.mk \
	  CHECK_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram7_256x32.lef" $(PNR_EXE) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; fi
	for finding in $(FLOORPLAN_BAD_FINDINGS); do \
	  grep -q "^FAIL .*$$finding" $(PNR_DIR)/check_floorplan_bad.log || \
	  { echo "check_floorplan missed: $$finding"; exit 1; }; done
	echo "check_floorplan failed the bad case as expected"

# SUPPLY BUMPS
# Feed points for the sign-off configuration and the drop analysis, at SS supply.
$(top_WORK)/power_sources.toml: $(top_RESULTS)/2_floorplan.odb flow/top/bumps.tcl flow/top/power_sources.tcl
	SOURCES_DB=$< SOURCES_TOML=$@ SOURCES_DIR=$(top_WORK) SUPPLY_VOLTS=0.63 \
	  $(PNR_EXE) -exit -no_init -threads 1 flow/top/power_sources.tcl

.PHONY: pnr-top-power-sources
pnr-top-power-sources: $(top_WORK)/power_sources.toml

# CONTINUOUS INTEGRATION
# The lane up to placement, its checks, and the floorplan check against its bad case.
.PHONY: pnr-ci
pnr-ci: pnr-lane-checks pnr-lane-check-floorplan pnr-check-floorplan-test

.PRECIOUS: $(lane_RESULTS)/%.def $(top_RESULTS)/%.def

.PHONY: FORCE
FORCE:
