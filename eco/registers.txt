# registers whose next state the STATUS change adds or changes
u_apb.evicting
u_apb.u_sync_evicting.sync_stage1
u_apb.u_sync_evicting.sync_stage2
u_apb.prdata_reg[2]
