// Throttle phases: level, shift k, occupancy, records per lane
localparam int unsigned THROTTLE_PHASE_COUNT = 11;
localparam int unsigned THROTTLE_PHASES [THROTTLE_PHASE_COUNT][4] = '{
  '{40, 0, 100, 300},
  '{40, 1, 41, 300},
  '{40, 1, 40, 300},
  '{40, 2, 100, 300},
  '{40, 3, 127, 400},
  '{0, 3, 0, 200},
  '{0, 2, 1, 300},
  '{126, 3, 127, 300},
  '{127, 7, 127, 200},
  '{10, 5, 64, 600},
  '{10, 7, 64, 600}
};
