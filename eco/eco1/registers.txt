deinterleaver_core.ev_tdi_sync_drop$_DFF_PN0_
