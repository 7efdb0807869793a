+incdir+tests/cases
model/creek_mse_model.sv
tb/creek_mse_scoreboard.sv
tb/creek_mse_gate_watch.sv
tb/creek_mse_tb_if.sv
tb/creek_mse_tests.sv
tb/creek_mse_lane_driver.sv
tb/creek_mse_write_monitor.sv
tests/reset/reset_random_tests.sv
tests/reset/reset_random_tb.sv
