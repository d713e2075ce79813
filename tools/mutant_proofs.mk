# MUTANT PROOFS
# The sign-off's surviving mutants against the original modules, from reset. eqcheck takes no RTL
# as its candidate, so each unit is synthesized once from its original sources, and the original
# and the mutated RTL are each proved equal to that netlist. Where eqcheck ends without an answer,
# the two copies go to sby side by side (tests/mutants).
MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 900
MUTANT_SBY_LIMIT_S ?= 5400
FLOW_HOME ?= /opt/orfs/flow
MUTANT_SYNTH_ENV = FLOW_HOME=$(FLOW_HOME) SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
  THREADS=$(MUTANT_THREADS)

# LIBRARIES
MUTANT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)

# The RTL instantiates only the RVT clock gate.
MUTANT_REF_LIBS = $(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)

MUTANT_LEG = MUTANT_LIBS='$(strip $(MUTANT_LIBS))' MUTANT_THREADS=$(MUTANT_THREADS) \
  MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) sh tools/mutant_proofs/eqcheck_leg.sh
MUTANT_SBY = sh tests/mutants/run_sby.sh

# UNITS
# Each unit names its top, its original sources, the file that its patches replace, the claim
# (a reset in the first cycle, or no clock at all) and how an x of the reference counts. The
# walker and the resync queue read past the end of an array, which the reference writes as x, so
# there an x may take any value.
MUTANT_UNITS = walker resync aes aes_read in_fifo in_fifo_env

MUTANT_TOP_walker = tlsrx_walker
MUTANT_SOURCES_walker = rtl/top/tlsrx_context_pkg.sv rtl/top/tlsrx_walker.sv
MUTANT_FILE_walker = rtl/top/tlsrx_walker.sv
MUTANT_CLAIM_walker = combinational
MUTANT_X_walker = dont_care

MUTANT_TOP_resync = tlsrx_resync
MUTANT_SOURCES_resync = rtl/top/tlsrx_resync.sv
MUTANT_FILE_resync = rtl/top/tlsrx_resync.sv
MUTANT_CLAIM_resync = reset
MUTANT_X_resync = dont_care

MUTANT_TOP_aes = tlsrx_aes
MUTANT_SOURCES_aes = rtl/lane/tlsrx_aes_sbox.sv rtl/lane/tlsrx_aes.sv
MUTANT_FILE_aes = rtl/lane/tlsrx_aes.sv
MUTANT_CLAIM_aes = reset
MUTANT_X_aes = free

# The AES loop as the lane reads it: done_block counts only while done_valid is high.
MUTANT_TOP_aes_read = tlsrx_aes_read
MUTANT_SOURCES_aes_read = $(MUTANT_SOURCES_aes) tests/mutants/tlsrx_aes_read.sv
MUTANT_FILE_aes_read = rtl/lane/tlsrx_aes.sv
MUTANT_CLAIM_aes_read = reset
MUTANT_X_aes_read = free

MUTANT_TOP_in_fifo = tlsrx_in_fifo
MUTANT_SOURCES_in_fifo = rtl/common/tlsrx_clock_gate.sv rtl/lane/tlsrx_in_fifo.sv
MUTANT_FILE_in_fifo = rtl/lane/tlsrx_in_fifo.sv
MUTANT_CLAIM_in_fifo = reset
MUTANT_X_in_fifo = free

# Lane 0's input queue behind the dispatch stage, fed as tests/mutants/tlsrx_in_fifo_feed.sv
# describes.
MUTANT_TOP_in_fifo_env = tlsrx_in_fifo_env
MUTANT_SOURCES_in_fifo_env = rtl/top/tlsrx_context_pkg.sv rtl/common/tlsrx_clock_gate.sv rtl/top/tlsrx_dispatch.sv \
  rtl/lane/tlsrx_in_fifo.sv tests/mutants/tlsrx_in_fifo_feed.sv tests/mutants/tlsrx_in_fifo_env.sv
MUTANT_FILE_in_fifo_env = rtl/lane/tlsrx_in_fifo.sv
MUTANT_CLAIM_in_fifo_env = reset
MUTANT_X_in_fifo_env = free

# PATCHED COPIES
# Each patch changes one line of one module and is applied to a copy, never to rtl/. The open
# tools take the copy with its module renamed, beside the original.
MUTANT_PATCHES = walker walker_bad resync resync_bad aes aes_bad desc_room desc_room_bad
mutant_patched = $(shell sed -n 's|^--- a/||p' tests/mutants/$(1).patch)

# $(1) patch
define mutant_patch_rules
$(MUTANT_DIR)/src/$(1).sv: tests/mutants/$(1).patch $(call mutant_patched,$(1))
	@mkdir -p $$(@D)
	patch -s -f -o - $(call mutant_patched,$(1)) $$< < /dev/null > $$@ || { rm -f $$@; exit 1; }
	! cmp -s $(call mutant_patched,$(1)) $$@

$(MUTANT_DIR)/src/$(1)/$(notdir $(basename $(call mutant_patched,$(1))))_mutant.sv: $(MUTANT_DIR)/src/$(1).sv
	@mkdir -p $$(@D)
	sed 's/^module $(notdir $(basename $(call mutant_patched,$(1)))) /module $(notdir $(basename $(call mutant_patched,$(1))))_mutant /' \
	  $$< > $$@
	grep -q '^module $(notdir $(basename $(call mutant_patched,$(1))))_mutant ' $$@
endef
$(foreach patch,$(MUTANT_PATCHES),$(eval $(call mutant_patch_rules,$(patch))))

# SYNTHESIS
# One netlist of each unit from its original sources, with the flow's script, which keeps every
# register and its polarity.
$(MUTANT_DIR)/reset.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk -period 943 [get_ports clk]' > $@

$(MUTANT_DIR)/combinational.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk -period 943' > $@

# $(1) unit
define mutant_unit_rules
$(MUTANT_DIR)/$(1)/net/synth.v: $(MUTANT_SOURCES_$(1)) tools/synth.tcl $(MUTANT_DIR)/$(MUTANT_CLAIM_$(1)).sdc
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(MUTANT_SYNTH_ENV) gatesyn tools/synth.tcl $(MUTANT_TOP_$(1)) $$(@D) $(MUTANT_DIR)/$(MUTANT_CLAIM_$(1)).sdc \
	  $(MUTANT_SOURCES_$(1)) > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; rm -f $$@; exit 1; }
endef
$(foreach unit,$(MUTANT_UNITS),$(eval $(call mutant_unit_rules,$(unit))))

# REFERENCES
# $(1) unit, $(2) leg, $(3) patch (none for the original)
define mutant_reference_rules
$(MUTANT_DIR)/$(1)/$(2)/in/ref.v: $(patsubst $(MUTANT_FILE_$(1)),$(if $(3),$(MUTANT_DIR)/src/$(3).sv,$(MUTANT_FILE_$(1))),$(MUTANT_SOURCES_$(1))) $(MUTANT_DIR)/$(1)/net/synth.v
	rm -rf $(MUTANT_DIR)/$(1)/$(2) && mkdir -p $$(@D)
	gatesyn ref --top $(MUTANT_TOP_$(1)) $$(addprefix --lib ,$$(MUTANT_REF_LIBS)) --threads $(MUTANT_THREADS) \
	  --findings $(MUTANT_DIR)/$(1)/$(2)/ref.findings -o $$@ $$(filter %.sv,$$^) > $(MUTANT_DIR)/$(1)/$(2)/ref.log 2>&1 \
	  || { tail -n 20 $(MUTANT_DIR)/$(1)/$(2)/ref.log; rm -f $$@; exit 1; }
	cp $(MUTANT_DIR)/$(1)/net/synth.v $$(@D)/net.v
endef
$(foreach unit,$(MUTANT_UNITS),$(eval $(call mutant_reference_rules,$(unit),original,)))
$(eval $(call mutant_reference_rules,walker,mutant,walker))
$(eval $(call mutant_reference_rules,walker,bad,walker_bad))
$(eval $(call mutant_reference_rules,resync,mutant,resync))
$(eval $(call mutant_reference_rules,resync,bad,resync_bad))
$(eval $(call mutant_reference_rules,aes,mutant,aes))
$(eval $(call mutant_reference_rules,aes_read,mutant,aes))
$(eval $(call mutant_reference_rules,aes_read,bad,aes_bad))
$(eval $(call mutant_reference_rules,in_fifo,mutant,desc_room))
$(eval $(call mutant_reference_rules,in_fifo_env,mutant,desc_room))
$(eval $(call mutant_reference_rules,in_fifo_env,bad,desc_room_bad))

# LEGS
# A status file holds the result (pass, fail or open), the tool, the seconds and the verdict.
# Only the expected result passes, and an undecided proof never does.
# $(1) unit, $(2) leg, $(3) expected result
mutant_eqcheck = $(MUTANT_LEG) $(MUTANT_DIR)/$(1)/$(2) $(MUTANT_TOP_$(1)) $(MUTANT_X_$(1)) $(MUTANT_CLAIM_$(1)) \
  $(3) $(MUTANT_DIR)/status/$(1)-$(2)

MUTANT_STATUS = $(MUTANT_DIR)/status
MUTANT_FIFO_MUTANT = $(MUTANT_DIR)/src/desc_room/tlsrx_in_fifo_mutant.sv
MUTANT_FIFO_BAD = $(MUTANT_DIR)/src/desc_room_bad/tlsrx_in_fifo_mutant.sv

$(MUTANT_STATUS)/%-original: $(MUTANT_DIR)/%/original/in/ref.v
	$(call mutant_eqcheck,$*,original,equal)

# Walker and resync queue at their own ports, and the AES loop as the lane reads it
$(MUTANT_STATUS)/walker-mutant: $(MUTANT_DIR)/walker/mutant/in/ref.v
	$(call mutant_eqcheck,walker,mutant,equal)

$(MUTANT_STATUS)/resync-mutant: $(MUTANT_DIR)/resync/mutant/in/ref.v
	$(call mutant_eqcheck,resync,mutant,equal)

$(MUTANT_STATUS)/aes_read-mutant: $(MUTANT_DIR)/aes_read/mutant/in/ref.v
	$(call mutant_eqcheck,aes_read,mutant,equal)

# The input queue behind its feed. Where eqcheck ends without an answer, the two copies go to sby,
# whose result then stands for the leg, and eqcheck's status is kept beside it.
$(MUTANT_STATUS)/in_fifo_env-mutant: $(MUTANT_DIR)/in_fifo_env/mutant/in/ref.v $(MUTANT_FIFO_MUTANT)
	$(call mutant_eqcheck,in_fifo_env,mutant,open)
	if grep -q '^open ' $@; then mv $@ $@.eqcheck; \
	  $(MUTANT_SBY) tests/mutants/in_fifo.sby feed $(MUTANT_FIFO_MUTANT) $(MUTANT_DIR)/sby/in_fifo_feed PASS $@ \
	    $(MUTANT_SBY_LIMIT_S); fi

# AT THE MODULES' OWN PORTS
# Both mutants change an output there, so eqcheck must find a difference, and a bounded run of the
# two copies side by side must find one as a trace.
$(MUTANT_STATUS)/aes-mutant: $(MUTANT_DIR)/aes/mutant/in/ref.v
	$(call mutant_eqcheck,aes,mutant,unequal)

$(MUTANT_STATUS)/in_fifo-mutant: $(MUTANT_DIR)/in_fifo/mutant/in/ref.v
	$(call mutant_eqcheck,in_fifo,mutant,unequal)

$(MUTANT_STATUS)/aes-trace: $(MUTANT_DIR)/src/aes/tlsrx_aes_mutant.sv
	$(MUTANT_SBY) tests/mutants/aes.sby module $< $(MUTANT_DIR)/sby/aes_module FAIL $@ $(MUTANT_SBY_LIMIT_S)

$(MUTANT_STATUS)/in_fifo-trace: $(MUTANT_FIFO_MUTANT)
	$(MUTANT_SBY) tests/mutants/in_fifo.sby module $< $(MUTANT_DIR)/sby/in_fifo_module FAIL $@ $(MUTANT_SBY_LIMIT_S)

# The descriptor count behind the feed, the document's argument for desc_room: at most seven
# once the beat being committed is counted, so desc_room stays high, and seven is reached.
$(MUTANT_STATUS)/in_fifo_env-count: $(MUTANT_FIFO_MUTANT)
	$(MUTANT_SBY) tests/mutants/in_fifo.sby count $< $(MUTANT_DIR)/sby/in_fifo_count PASS $@ $(MUTANT_SBY_LIMIT_S)

$(MUTANT_STATUS)/in_fifo_env-six: $(MUTANT_FIFO_MUTANT)
	$(MUTANT_SBY) tests/mutants/in_fifo.sby six $< $(MUTANT_DIR)/sby/in_fifo_six FAIL $@ $(MUTANT_SBY_LIMIT_S)

# The two queues behind the feed from the reset state: the queues' registers with a reset power up
# at their reset values, the rows and the rest free and alike in both.
$(MUTANT_STATUS)/in_fifo_env-reset: $(MUTANT_FIFO_MUTANT)
	$(MUTANT_SBY) tests/mutants/in_fifo.sby reset $< $(MUTANT_DIR)/sby/in_fifo_reset PASS $@ $(MUTANT_SBY_LIMIT_S)

# BAD CASES
# Each must fail the proof that its mutant is given.
$(MUTANT_STATUS)/walker-bad: $(MUTANT_DIR)/walker/bad/in/ref.v
	$(call mutant_eqcheck,walker,bad,unequal)

$(MUTANT_STATUS)/resync-bad: $(MUTANT_DIR)/resync/bad/in/ref.v
	$(call mutant_eqcheck,resync,bad,unequal)

$(MUTANT_STATUS)/aes_read-bad: $(MUTANT_DIR)/aes_read/bad/in/ref.v
	$(call mutant_eqcheck,aes_read,bad,unequal)

$(MUTANT_STATUS)/in_fifo_env-bad: $(MUTANT_DIR)/in_fifo_env/bad/in/ref.v
	$(call mutant_eqcheck,in_fifo_env,bad,unequal)

$(MUTANT_STATUS)/in_fifo_env-bad_pair: $(MUTANT_FIFO_BAD)
	$(MUTANT_SBY) tests/mutants/in_fifo.sby feed $< $(MUTANT_DIR)/sby/in_fifo_feed_bad FAIL $@ $(MUTANT_SBY_LIMIT_S)

$(MUTANT_STATUS)/in_fifo_env-bad_reset: $(MUTANT_FIFO_BAD)
	$(MUTANT_SBY) tests/mutants/in_fifo.sby reset $< $(MUTANT_DIR)/sby/in_fifo_reset_bad FAIL $@ $(MUTANT_SBY_LIMIT_S)

# SUMMARY
# $(1) legs. A leg with no status file failed to run.
define mutant_summary
	@printf '%-22s %-6s %-10s %7s  %s\n' leg result tool seconds verdict; failed=0; \
	for leg in $(1); do \
	  if [ -f $(MUTANT_STATUS)/$$leg ] && read result tool seconds verdict < $(MUTANT_STATUS)/$$leg; then :; \
	  else result=fail; tool=none; seconds=0; verdict='did not run'; fi; \
	  printf '%-22s %-6s %-10s %7s  %s\n' $$leg $$result $$tool $$seconds "$$verdict" | cut -c1-240; \
	  [ "$$result" = pass ] || failed=$$((failed + 1)); \
	  if [ -f $(MUTANT_STATUS)/$$leg.eqcheck ] && read result tool seconds verdict < $(MUTANT_STATUS)/$$leg.eqcheck; then \
	    printf '%-22s %-6s %-10s %7s  %s\n' '  before it' $$result $$tool $$seconds "$$verdict" | cut -c1-240; fi; done; \
	echo "$$failed of $(words $(1)) legs failed"; test $$failed -eq 0
endef

# TARGETS
# mutant-proofs holds one claim for each mutant: the walker and the resync queue at their ports,
# the AES loop as the lane reads it, the input queue behind its feed. mutant-proofs-ports holds
# the AES loop and the input queue at their own ports and the descriptor count, and
# mutant-proofs-reset the input queue behind its feed from the reset state, with its bad case.
MUTANT_PROOF_LEGS = walker-original walker-mutant resync-original resync-mutant aes_read-original aes_read-mutant \
  in_fifo_env-original in_fifo_env-mutant
MUTANT_BAD_LEGS = walker-bad resync-bad aes_read-bad in_fifo_env-bad in_fifo_env-bad_pair
MUTANT_RESET_LEGS = in_fifo_env-reset in_fifo_env-bad_reset
MUTANT_PORT_LEGS = aes-original aes-mutant aes-trace in_fifo-original in_fifo-mutant in_fifo-trace in_fifo_env-count \
  in_fifo_env-six

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-ports mutant-proofs-reset
mutant-proofs:
	rm -f $(addprefix $(MUTANT_STATUS)/,$(MUTANT_PROOF_LEGS) $(addsuffix .eqcheck,$(MUTANT_PROOF_LEGS)))
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(MUTANT_STATUS)/,$(MUTANT_PROOF_LEGS))
	$(call mutant_summary,$(MUTANT_PROOF_LEGS))

mutant-proofs-bad:
	rm -f $(addprefix $(MUTANT_STATUS)/,$(MUTANT_BAD_LEGS))
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(MUTANT_STATUS)/,$(MUTANT_BAD_LEGS))
	$(call mutant_summary,$(MUTANT_BAD_LEGS))

mutant-proofs-ports:
	rm -f $(addprefix $(MUTANT_STATUS)/,$(MUTANT_PORT_LEGS))
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(MUTANT_STATUS)/,$(MUTANT_PORT_LEGS))
	$(call mutant_summary,$(MUTANT_PORT_LEGS))

mutant-proofs-reset:
	rm -f $(addprefix $(MUTANT_STATUS)/,$(MUTANT_RESET_LEGS))
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(MUTANT_STATUS)/,$(MUTANT_RESET_LEGS))
	$(call mutant_summary,$(MUTANT_RESET_LEGS))
