// Creek-MSE testbench signals

`timescale 1ns / 1ps

interface creek_mse_tb_if;
  // Clocks and resets
  logic mc_clk;
  logic hclk;
  logic lane0_clk;
  logic lane1_clk;
  logic mc_rst_n;
  logic hresetn;
  logic lane0_rst_n;
  logic lane1_rst_n;

  // Lanes
  logic lane0_valid;
  logic lane1_valid;
  logic [47:0] lane0_data;
  logic [47:0] lane1_data;
  logic lane0_credit;
  logic lane1_credit;

  // Write port and scheduler
  logic wr_valid;
  logic wr_ready;
  logic [255:0] wr_data;
  logic [39:0] wr_cmd;
  logic [6:0] sched_occupancy;

  // AHB-Lite
  logic hsel;
  logic hwrite;
  logic hready;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // Test
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Settings of the scheduler and AHB processes in the top
  int unsigned occupancy_target;
  int unsigned wr_ready_mode;
  int unsigned wr_ready_percent;
  bit ahb_in_reset;
endinterface
