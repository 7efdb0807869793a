// Creek-MSE clock gate watch

`timescale 1ns / 1ps

package creek_mse_gates;
  // Gates by instance path, with their edge counts and last edges
  string gate_names [$];
  longint unsigned gate_edges [$];
  realtime gate_last_ns [$];

  // Last port activity, kept by the testbench top
  realtime last_lane_ns [2];
  realtime last_credit_ns;
  realtime last_beat_ns;
  realtime last_ahb_ns;

  function automatic int unsigned add_gate(string path);
    gate_names.push_back(path);
    gate_edges.push_back(0);
    gate_last_ns.push_back(0.0);
    return gate_names.size() - 1;
  endfunction

  // Strip the bench and cell levels from a watch path
  function automatic string gate_label(int unsigned index);
    string path;
    int unsigned first;
    int unsigned last;
    path = gate_names[index];
    first = 0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    if (first < path.len() && path[first] == "\\") first++;
    last = path.len();
    for (int i = path.len() - 7; i >= int'(first); i--) begin
      if (path.substr(i, i + 6) == ".u_cell") begin
        last = i;
        break;
      end
    end
    return path.substr(first, last - 1);
  endfunction

  function automatic bit label_has(string label, string part);
    for (int i = 0; i + part.len() <= label.len(); i++) begin
      if (label.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction
endpackage

// Count the rising edges of one gated clock
module creek_mse_gate_watch (
  input wire gated_clock
);
  import creek_mse_gates::*;

  int unsigned index;

  initial index = add_gate($sformatf("%m"));

  always @(posedge gated_clock) begin
    gate_edges[index]++;
    gate_last_ns[index] = $realtime;
  end
endmodule
