top eth_core
param IO_PRIMITIVES 0
rtl/eth/eth_core.v
rtl/eth/eth_crc32.v
rtl/eth/eth_reg_bridge.v
rtl/eth/eth_rx_parse.v
rtl/eth/eth_stream_source.v
rtl/eth/eth_tx_frame.v
rtl/eth/mark_fifo.v
rtl/eth/rgmii_rx.v
rtl/eth/rgmii_tx.v
rtl/common/async_fifo.v
rtl/common/cdc_handshake.v
rtl/common/cdc_reset_link.v
rtl/common/ecc_ram.v
rtl/common/secded_decode.v
rtl/common/secded_encode.v
rtl/common/secded_matrix.v
rtl/common/sync_chain.v
rtl/common/sync_level.v
rtl/common/sync_level_tmr.v
rtl/common/tmr_copy.v
rtl/common/tmr_reg.v
rtl/common/tmr_reg_tapped.v
