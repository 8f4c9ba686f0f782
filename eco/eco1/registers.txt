# the TDI_SYNC_DROPS event register, whose data input is sync_drop
deinterleaver_core.ev_tdi_sync_drop$_DFF_PN0_
