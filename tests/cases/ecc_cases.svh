// ECC injection cases: bit a, bit b, request (1 flips a, 2 flips a and b), slot of the line
// A double error must not fall in slot 0 or slot 7, where an empty slot reads as a shorter line.
localparam int unsigned ECC_CASE_COUNT = 16;
localparam int unsigned ECC_CASES [ECC_CASE_COUNT][4] = '{
  '{0, 0, 1, 1},
  '{23, 0, 1, 2},
  '{47, 0, 1, 7},
  '{48, 0, 1, 0},
  '{49, 0, 1, 3},
  '{54, 0, 1, 4},
  '{55, 0, 1, 5},
  '{60, 0, 1, 6},
  '{3, 40, 2, 1},
  '{48, 10, 2, 2},
  '{49, 55, 2, 3},
  '{48, 55, 2, 4},
  '{0, 47, 2, 6},
  '{17, 17, 2, 5},
  '{12, 63, 2, 2},
  '{56, 59, 2, 3}
};
