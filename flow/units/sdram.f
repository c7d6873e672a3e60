top capture_store
rtl/sdram/capture_store.v
rtl/sdram/sdram_ctrl.v
rtl/eth/mark_fifo.v
rtl/common/async_fifo.v
rtl/common/cdc_reset_link.v
rtl/common/secded_decode.v
rtl/common/secded_encode.v
rtl/common/secded_matrix.v
rtl/common/sync_chain.v
rtl/common/sync_level.v
rtl/common/sync_level_tmr.v
rtl/common/tmr_copy.v
rtl/common/tmr_reg.v
rtl/common/tmr_reg_tapped.v
