top mdio_master
rtl/ctl/mdio_master.v
rtl/common/tmr_reg.v
rtl/common/tmr_copy.v
rtl/common/sync_level_tmr.v
rtl/common/sync_chain.v
rtl/common/sync_level.v
