# Patch port bit and the register whose QN drives it; pass_n is the net nearest the registers that every path from
# params_ok to another register passes, and pass_band_n takes its loads over
# NORM comes from the core clock's shadow of the configuration (bits 131:128), which the range check reads
norm_n[0] u_cdc.cfg_shadow[128]
norm_n[1] u_cdc.cfg_shadow[129]
norm_n[2] u_cdc.cfg_shadow[130]
norm_n[3] u_cdc.cfg_shadow[131]
sum_n[0] u_ctrl.norm_sum[21]
sum_n[1] u_ctrl.norm_sum[22]
sum_n[2] u_ctrl.norm_sum[23]
sum_n[3] u_ctrl.norm_sum[24]
sum_n[4] u_ctrl.norm_sum[25]
sum_n[5] u_ctrl.norm_sum[26]
k_n[0] u_ctrl.model_q[82]
k_n[1] u_ctrl.model_q[83]
k_n[2] u_ctrl.model_q[84]
k_n[3] u_ctrl.model_q[95]
pass_n u_ctrl.params_ok
