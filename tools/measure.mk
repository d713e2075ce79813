# FLOORPLAN MEASURES
# Repair buffers by lane interface, bus lengths to the lane windows, the combine unit's power word
# and the nets across the vertical arm, from one database of the top. laypnr runs the script,
# since openroad cannot read laypnr's databases. MEASURE_GUIDE is the route guide of a routed
# database; without it the nets are judged by their pins' boxes.
MEASURE_EXE ?= /usr/local/bin/laypnr
MEASURE_THREADS ?= 2
MEASURE_TIMEOUT ?= 900
MEASURE_OUT ?= build/measure/floorplan_measure.txt

.PHONY: floorplan-measure
floorplan-measure:
	@test -n "$(MEASURE_DB)" || { echo "MEASURE_DB is not set" >&2; exit 1; }
	@mkdir -p $(dir $(MEASURE_OUT))
	MEASURE_DB=$(MEASURE_DB) MEASURE_GUIDE=$(MEASURE_GUIDE) MEASURE_OUT=$(MEASURE_OUT) \
	  timeout $(MEASURE_TIMEOUT) $(MEASURE_EXE) -exit -no_init -threads $(MEASURE_THREADS) \
	  scripts/floorplan_measure.tcl > $(MEASURE_OUT).log 2>&1 || { tail -n 20 $(MEASURE_OUT).log; exit 1; }
	@echo "wrote $(MEASURE_OUT), log in $(MEASURE_OUT).log"
