# SYNTHESIS
# Both levels are built at the slow corner in func mode. The lane is a black box at the top, with
# its ports from the lane's RTL.
SYNTH_DIR ?= build/synth
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?=
SYNTH_ENV = FLOW_HOME=$(FLOW_HOME) SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow THREADS=$(SYNTH_THREADS) \
            PARAMETERS='$(SYNTH_PARAMETERS)'

# Register groups of the top that share an enable get a clock gate for every 8 to 16 bits; smaller
# groups keep their multiplexers.
TOP_CLOCK_GATE_BITS = 8 16

LANE_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
TOP_SOURCES = $(wildcard rtl/top/*_pkg.sv) $(LANE_SOURCES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

synth-lane: $(SYNTH_DIR)/tlsrx_lane/synth.v
synth-top: $(SYNTH_DIR)/tlsrx/synth.v

$(SYNTH_DIR)/tlsrx_lane/synth.v: tools/synth.tcl constraints/tlsrx_lane.sdc constraints/long_life.sdc $(LANE_SOURCES)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_ENV) gatesyn tools/synth.tcl tlsrx_lane $(@D) constraints/tlsrx_lane.sdc $(LANE_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells_by_unit.txt

$(SYNTH_DIR)/tlsrx/synth.v: tools/synth.tcl constraints/tlsrx.sdc constraints/long_life.sdc $(TOP_SOURCES)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_ENV) BLACKBOX=tlsrx_lane CLOCK_GATE_BITS='$(TOP_CLOCK_GATE_BITS)' gatesyn tools/synth.tcl tlsrx $(@D) constraints/tlsrx.sdc $(TOP_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells_by_unit.txt
