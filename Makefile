.PHONY: all synth synth-lane synth-top model unit ci signoff handoff

all: synth

synth: synth-lane synth-top

# SYNTHESIS AND LAYOUT RULES
ifneq ($(wildcard tools/synth.mk),)
include tools/synth.mk
else
synth-lane synth-top:
	@echo "tools/synth.mk is missing, so $@ has no rule" >&2; exit 1
endif

-include tools/pnr.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/measure.mk

# EQUIVALENCE RULES
-include tools/eq.mk
-include tools/mutant_proofs.mk

# PROJECT CHECKS
-include tools/checks.mk

# MODELS
model:
	$(MAKE) -C model/murphi

# UNIT TESTS
ifneq ($(wildcard tests/unit/unit.mk),)
include tests/unit/unit.mk
else
unit:
	@echo "tests/unit/unit.mk is missing, so there are no unit tests to run" >&2; exit 1
endif

# STEPS
# Each step is a make call of its own, with its log and a status file that holds pass or fail
# and its seconds. A step whose input step failed fails at once.
THREADS = 8
SIGNOFF_JOBS = 8

# $(1) folder of logs and status files, $(2) prefix of the step targets
define step_rules
$(1)/status/%:
	@mkdir -p $$(@D)
	@for need in $$(NEEDS_$(2)$$*); do \
	  if ! grep -q '^pass' $$(@D)/$$$$need 2>/dev/null; then \
	    echo "fail 0" > $$@; echo "FAIL $$* (it needs $$$$need, which failed)"; exit 0; fi; done; \
	start=$$$$(date +%s); \
	if $$(MAKE) --no-print-directory -j1 $(2)$$* > $(1)/$$*.log 2>&1; then result=pass; else result=fail; fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); echo "$$$$result $$$$seconds" > $$@; \
	if [ $$$$result = pass ]; then echo "PASS $$* ($$$$seconds s)"; \
	else echo "FAIL $$* ($$$$seconds s), the end of $(1)/$$*.log:"; tail -n 30 $(1)/$$*.log; fi
endef

# $(1) folder, $(2) steps, $(3) make options. The last line counts the steps that passed and failed.
define step_summary
	@start=$$(date +%s); rm -rf $(1)/status; mkdir -p $(1)/status; \
	$(MAKE) --no-print-directory -O $(3) $(addprefix $(1)/status/,$(2)); \
	echo; printf '%-18s %-6s %s\n' step result seconds; passed=0; failed=0; \
	for step in $(2); do \
	  read result seconds < $(1)/status/$$step 2>/dev/null || { result=fail; seconds=0; }; \
	  printf '%-18s %-6s %s\n' $$step $$result $$seconds; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; done; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# $(1) configuration, $(2) output folder, $(3) options, $(4) verdicts that pass
define signoff_verdict
	@mkdir -p $(dir $(2))
	signoff run $(1) $(3) --out $(2) > $(2).log 2>&1; status=$$?; cat $(2).log; \
	  last=$$(tail -n 1 $(2).log); echo "signoff exit $$status"; test $$status -eq 0 || exit 1; \
	  for verdict in $(4); do case "$$last" in "SIGNOFF $$verdict "*) exit 0;; esac; done; \
	  echo "the verdict is none of: $(4)"; exit 1
endef

# CONTINUOUS INTEGRATION
# Three chains run side by side: each level's function run, and the builds with their checks.
CI_DIR = build/ci
CI_STEPS = signoff-top signoff-lane random-start model checks-bad synth-lane place-lane equivalence-lane \
  synth-top release-equivalence early-lane early-top
CI_FUNCTION = lock,design,bench,coverage,mutants

$(eval $(call step_rules,$(CI_DIR),ci-))

ci:
	$(call step_summary,$(CI_DIR),$(CI_STEPS),-j 3)

$(CI_DIR)/status/random-start: | $(CI_DIR)/status/signoff-lane
$(CI_DIR)/status/checks-bad: | $(CI_DIR)/status/model
$(CI_DIR)/status/synth-lane: | $(CI_DIR)/status/checks-bad
$(CI_DIR)/status/place-lane: | $(CI_DIR)/status/synth-lane
$(CI_DIR)/status/equivalence-lane: | $(CI_DIR)/status/place-lane
$(CI_DIR)/status/synth-top: | $(CI_DIR)/status/equivalence-lane
$(CI_DIR)/status/release-equivalence: | $(CI_DIR)/status/synth-top
$(CI_DIR)/status/early-lane: | $(CI_DIR)/status/synth-top
$(CI_DIR)/status/early-top: | $(CI_DIR)/status/early-lane

NEEDS_ci-place-lane = synth-lane
NEEDS_ci-equivalence-lane = place-lane
NEEDS_ci-early-lane = place-lane
NEEDS_ci-early-top = synth-top

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

ci-signoff-top:
	$(call signoff_verdict,signoff/tlsrx.toml,$(CI_DIR)/so_top,--only $(CI_FUNCTION) -j $(SIGNOFF_JOBS),PARTIAL OPEN)

ci-signoff-lane:
	$(call signoff_verdict,signoff/tlsrx_lane.toml,$(CI_DIR)/so_lane,--only $(CI_FUNCTION) -j $(SIGNOFF_JOBS),PARTIAL OPEN)

ci-random-start:
	$(MAKE) random-start

ci-checks-bad:
	$(MAKE) checks-bad pnr-check-floorplan-test check-scan-enable-bad

ci-synth-lane:
	$(MAKE) synth-lane SYNTH_THREADS=$(THREADS)

# The lane through placement, its placement checks, its floorplan check and the spare check.
ci-place-lane:
	$(MAKE) pnr-lane-checks pnr-lane-check-floorplan check-spares-lane-placed PNR_THREADS=$(THREADS)

ci-equivalence-lane:
	$(MAKE) eq-lane eq-lane-bad EQ_THREADS=$(THREADS)

ci-synth-top:
	$(MAKE) synth-top SYNTH_THREADS=$(THREADS)

ci-release-equivalence:
	$(MAKE) eq-release eq-release-bad EQ_THREADS=$(THREADS) SYNTH_THREADS=$(THREADS)

ci-early-lane:
	$(MAKE) $(lane_RESULTS)/3_place.def PNR_THREADS=$(THREADS)
	$(call signoff_verdict,signoff/tlsrx_lane.toml,$(CI_DIR)/early_lane,--early $(lane_RESULTS)/3_place.def -j $(SIGNOFF_JOBS),PARTIAL)

ci-early-top:
	$(call signoff_verdict,signoff/tlsrx.toml,$(CI_DIR)/early_top,--early build/synth/tlsrx/synth.v -j $(SIGNOFF_JOBS),PARTIAL)

# SIGN-OFF
# Every level from its sources to GDS, then each whole sign-off run, one at a time, and the
# project's own checks. The export targets put each level's final DEF, GDS and views where the
# sign-off configurations name them. The sign-off runs with the release bars, and only SIGNOFF PASS
# passes here, since this is the run that signs the design off and releases it; an open verdict
# still lists its misses in the log.
SIGNOFF_DIR = build/signoff
SIGNOFF_WHOLE_JOBS = 12
SIGNOFF_STEPS = synth-lane synth-top release-equivalence layout-lane layout-top verdict-lane verdict-top checks \
  saturation random-start

$(eval $(call step_rules,$(SIGNOFF_DIR),signoff-))

signoff:
	$(call step_summary,$(SIGNOFF_DIR),$(SIGNOFF_STEPS),-j 1)

NEEDS_signoff-layout-lane = synth-lane
NEEDS_signoff-layout-top = synth-top layout-lane
NEEDS_signoff-verdict-lane = layout-lane
NEEDS_signoff-verdict-top = layout-top

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff-synth-lane:
	$(MAKE) synth-lane SYNTH_THREADS=$(THREADS)

signoff-synth-top:
	$(MAKE) synth-top SYNTH_THREADS=$(THREADS)

signoff-release-equivalence:
	$(MAKE) eq-release eq-release-bad EQ_THREADS=$(THREADS) SYNTH_THREADS=$(THREADS)

signoff-layout-lane:
	$(MAKE) pnr-lane-final pnr-lane-abstract pnr-lane-clock pnr-lane-export PNR_THREADS=$(THREADS)
	$(MAKE) spare-map-lane

signoff-layout-top:
	$(MAKE) pnr-top-final pnr-top-export PNR_THREADS=$(THREADS)
	$(MAKE) spare-map-top

signoff-verdict-lane:
	$(call signoff_verdict,signoff/tlsrx_lane.toml,$(SIGNOFF_DIR)/tlsrx_lane,--release -j $(SIGNOFF_WHOLE_JOBS),PASS)

# The top's power and IR drop count each lane at the power of the lane's own sign-off report, if
# the files that report names are unchanged. With no matching report the sign-off counted the lanes
# at 0 mW and still passed, so the top waits for a passing report whose files all match.
LANE_REPORT = $(SIGNOFF_DIR)/tlsrx_lane/report.json
lane_report_check = @python3 -c "import hashlib, json, sys; report = json.load(open('$(LANE_REPORT)')); \
  stale = [name for name, digest in report['inputs'].items() \
           if hashlib.sha256(open(name, 'rb').read()).hexdigest() != digest]; \
  print('changed since the lane report:', *stale) if stale else None; \
  sys.exit(report['verdict'] != 'PASS' or bool(stale))" || \
  { echo "$(LANE_REPORT) is missing, not a PASS or out of date; the top's power needs it"; exit 1; }

signoff-verdict-top:
	$(lane_report_check)
	$(call signoff_verdict,signoff/tlsrx.toml,$(SIGNOFF_DIR)/tlsrx,--release -j $(SIGNOFF_WHOLE_JOBS),PASS)

# -k: one failing check does not keep the others from running and reporting.
signoff-checks:
	$(MAKE) -k checks check-scan-enable CHECK_THREADS=$(THREADS)

# The bench's tag_saturate run, which is too long for the sign-off's bench runs.
signoff-saturation:
	$(MAKE) saturation

# The rearm run from random two-state starts, which four-state runs cannot give.
signoff-random-start:
	$(MAKE) random-start

# RECORD
# The release bars compare each run's figures with runs/signoff.csv and cannot write it. After a
# change that moves the figures, a whole run of its own on the built layouts records them, and the
# file is committed before make signoff.
.PHONY: record-lane record-top
record-lane:
	$(call signoff_verdict,signoff/tlsrx_lane.toml,$(SIGNOFF_DIR)/tlsrx_lane_record,--record -j $(SIGNOFF_WHOLE_JOBS),PASS)

record-top:
	$(lane_report_check)
	$(call signoff_verdict,signoff/tlsrx.toml,$(SIGNOFF_DIR)/tlsrx_record,--record -j $(SIGNOFF_WHOLE_JOBS),PASS)

# SUPPLY BUMPS
# The top's sign-off reads its feed points from signoff/tlsrx.power.toml, made from the bump pattern
# of the floorplan.
.PHONY: power-sources
power-sources:
	$(MAKE) pnr-top-power-sources
	{ echo "# Generated by 'make power-sources' (flow/top/power_sources.tcl from flow/top/bumps.tcl): the supply bumps' feed points on M9."; \
	  echo "[power]"; grep -v '^#' $(top_WORK)/power_sources.toml; } > signoff/tlsrx.power.toml

# SCAN ENABLE
# The proof behind the func-mode false paths on the scan ports in constraints/tlsrx.sdc: every scan
# flip-flop and every lane follows scan_en through buffers only.
.PHONY: check-scan-enable check-scan-enable-bad
check-scan-enable:
	python3 scripts/scan_enable_check.py build/tlsrx_lane/views/tlsrx_lane.v tlsrx_lane
	python3 scripts/scan_enable_check.py build/tlsrx/views/tlsrx.v tlsrx tlsrx_lane

check-scan-enable-bad:
	! python3 scripts/scan_enable_check.py tests/cases/scan_enable_bad/netlist.v scan_bad
