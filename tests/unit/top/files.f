rtl/macros/fakeram_256x128.sv
rtl/common/tlsrx_sram_256x128.sv
rtl/common/tlsrx_sync.sv
rtl/common/tlsrx_sync_noreset.sv
rtl/common/tlsrx_reset_sync.sv
-v build/checks/sim/cells/asap7_L.v
rtl/common/tlsrx_gf128_step.sv
rtl/common/tlsrx_gf128_mul.sv
rtl/common/tlsrx_gf128_square.sv
rtl/top/tlsrx_context_pkg.sv
rtl/top/tlsrx_notice_apply.sv
rtl/top/tlsrx_segment.sv
rtl/top/tlsrx_walker.sv
rtl/top/tlsrx_tracker.sv
rtl/top/tlsrx_dispatch.sv
rtl/top/tlsrx_egress.sv
rtl/top/tlsrx_resync.sv
rtl/top/tlsrx_ahb.sv
rtl/top/tlsrx_bridge.sv
rtl/top/tlsrx_config.sv
rtl/top/tlsrx_combine.sv
rtl/top/tlsrx.sv
tests/unit/top/lane_model.sv
tests/unit/top/tb_tlsrx_top.sv
