UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 4
UNIT_DIGITS ?= 8 16 32

UNIT_RTL_GF := rtl/common/tlsrx_gf128_step.sv rtl/common/tlsrx_gf128_mul.sv rtl/common/tlsrx_gf128_square.sv
UNIT_RTL_AES := rtl/lane/tlsrx_aes_sbox.sv rtl/lane/tlsrx_aes.sv
UNIT_RTL_SRAM := $(wildcard rtl/macros/*.sv) $(wildcard rtl/common/tlsrx_sram_*.sv)
UNIT_RTL_SYNC := rtl/common/tlsrx_sync.sv rtl/common/tlsrx_sync_noreset.sv rtl/common/tlsrx_reset_sync.sv

UNIT_VERILATOR := verilator --binary --timing -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --build-jobs $(UNIT_JOBS) -j $(UNIT_JOBS)

# Each bench ends with a line "N passed, N failed", and the run fails unless that line is there with N failed at 0.
define unit_run
	$(1) +verilator+quiet +fixtures=tests/fixtures > $(2); status=$$?; cat $(2); test $$status -eq 0
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 1 | grep -q ' 0 failed$$'
endef

.PHONY: unit unit-aes unit-ghash unit-combine unit-sram unit-sync

unit: unit-aes unit-ghash unit-combine unit-sram unit-sync

unit-aes:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module tlsrx_aes_tb --Mdir $(UNIT_BUILD)/aes $(UNIT_RTL_AES) tests/unit/tlsrx_aes_tb.sv
	$(call unit_run,$(UNIT_BUILD)/aes/Vtlsrx_aes_tb,$(UNIT_BUILD)/aes.log)

unit-ghash: $(foreach d,$(UNIT_DIGITS),unit-ghash-$(d))

unit-combine: $(foreach d,$(UNIT_DIGITS),unit-combine-$(d))

unit-ghash-%:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module tlsrx_ghash_tb -GDIGIT=$* --Mdir $(UNIT_BUILD)/ghash_$* $(UNIT_RTL_GF) rtl/lane/tlsrx_ghash.sv tests/unit/tlsrx_ghash_tb.sv
	$(call unit_run,$(UNIT_BUILD)/ghash_$*/Vtlsrx_ghash_tb,$(UNIT_BUILD)/ghash_$*.log)

unit-combine-%:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module tlsrx_combine_tb -GDIGIT=$* --Mdir $(UNIT_BUILD)/combine_$* $(UNIT_RTL_GF) rtl/top/tlsrx_combine.sv tests/unit/tlsrx_combine_tb.sv
	$(call unit_run,$(UNIT_BUILD)/combine_$*/Vtlsrx_combine_tb,$(UNIT_BUILD)/combine_$*.log)

unit-sram:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module tlsrx_sram_tb --Mdir $(UNIT_BUILD)/sram $(UNIT_RTL_SRAM) tests/unit/tlsrx_sram_tb.sv
	$(call unit_run,$(UNIT_BUILD)/sram/Vtlsrx_sram_tb,$(UNIT_BUILD)/sram.log)

# The reset synchronizer's test-mode bypass is built from kit cells, whose models come renamed
# from the simulator's cell rules.
unit-sync: $(SIM_DIR)/cells/asap7_L.v
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module tlsrx_sync_tb --Mdir $(UNIT_BUILD)/sync $(UNIT_RTL_SYNC) -v $(SIM_DIR)/cells/asap7_L.v \
	  tests/unit/tlsrx_sync_tb.sv
	$(call unit_run,$(UNIT_BUILD)/sync/Vtlsrx_sync_tb,$(UNIT_BUILD)/sync.log)
