# Endpoints of the saturated-tower ECO: stage 2 of each lane, whose select and class the ECO changes
lane0_stage2_hard g_lane\[0\].u_window_lane.stage2_hard*/D
lane0_stage2_weight g_lane\[0\].u_window_lane.stage2_weight*/D
lane1_stage2_hard g_lane\[1\].u_window_lane.stage2_hard*/D
lane1_stage2_weight g_lane\[1\].u_window_lane.stage2_weight*/D
lane2_stage2_hard g_lane\[2\].u_window_lane.stage2_hard*/D
lane2_stage2_weight g_lane\[2\].u_window_lane.stage2_weight*/D
lane3_stage2_hard g_lane\[3\].u_window_lane.stage2_hard*/D
lane3_stage2_weight g_lane\[3\].u_window_lane.stage2_weight*/D
lane4_stage2_hard g_lane\[4\].u_window_lane.stage2_hard*/D
lane4_stage2_weight g_lane\[4\].u_window_lane.stage2_weight*/D
lane5_stage2_hard g_lane\[5\].u_window_lane.stage2_hard*/D
lane5_stage2_weight g_lane\[5\].u_window_lane.stage2_weight*/D
lane6_stage2_hard g_lane\[6\].u_window_lane.stage2_hard*/D
lane6_stage2_weight g_lane\[6\].u_window_lane.stage2_weight*/D
lane7_stage2_hard g_lane\[7\].u_window_lane.stage2_hard*/D
lane7_stage2_weight g_lane\[7\].u_window_lane.stage2_weight*/D
