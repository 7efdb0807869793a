# Endpoints of the release level
# Registers and read data whose next state release 1.1 changes, and the registers it adds.

# Drop decision of each lane
register u_lane0.rec_valid_q
register u_lane0.drop_q
register u_lane1.rec_valid_q
register u_lane1.drop_q

# Hysteresis field on hclk and the release level on mc_clk
register u_regs.u_ahb.throttle_hysteresis_q
register u_regs.u_mc_regs.throttle_release_q

# Engaged state
register u_regs.u_mc_regs.throttle_held_q

# THROTTLE read data
output hrdata[22:16]
