// Syndrome-to-parity map of a row, one outer stage a cycle.
module lane_parity
  import lane_tables_pkg::*;
(
  input  logic        clk,
  input  logic        clear,
  input  logic [7:1]  stage_load,
  input  logic        tau_from_port,
  input  logic [9:0]  tau_data,
  input  logic [69:0] stored_tau,      // stage s in bits [10s-1:10s-10]
  input  logic [79:0] data_syndrome,
  output logic [79:0] parity,
  output logic [69:0] syndrome         // S_(2s+1) of the row as built so far
);

  logic [9:0]  h [8];
  logic [9:0]  h_register [1:7];
  logic [79:0] h_all;

  // h_0 is D_1 itself, because g_0 = 1 and S_1 is forced to zero.
  assign h[0] = data_syndrome[9:0];

  // STAGE CHAIN
  // Stage s solves e_s = tau_s + D_(2s+1) + S_(2s+1)(p) into h_s. The terms of
  // the earlier stages come from their h registers, so only the newest
  // tau_s has to pass the map in its own cycle.
  for (genvar s = 1; s < 8; s++) begin : g_stage
    logic [s-1:0] shares [10];
    logic [9:0] known;
    logic [9:0] tau_source;
    logic [9:0] error;
    logic [9:0] h_next;

    for (genvar k = 0; k < 10; k++) begin : g_bit
      for (genvar i = 0; i < s; i++) begin : g_term
        assign shares[k][i] = ^(h[i] & CROSS_MAP[10 * (10 * (8 * i + s) + k) +: 10]);
      end

      assign known[k] = data_syndrome[10 * s + k] ^ ^shares[k];
      assign h_next[k] = ^(error & STAGE_MAP[10 * (10 * s + k) +: 10]);
    end

    assign tau_source = tau_from_port ? tau_data : stored_tau[10 * (s - 1) +: 10];
    assign error = tau_source ^ known;

    always_ff @(posedge clk) begin
      if (clear) begin
        h_register[s] <= '0;
      end else if (stage_load[s]) begin
        h_register[s] <= h_next;
      end
    end

    assign h[s] = h_register[s];

    assign syndrome[10 * (s - 1) +: 10] = known;
  end

  // PARITY
  for (genvar s = 0; s < 8; s++) begin : g_pack
    assign h_all[10 * s +: 10] = h[s];
  end

  for (genvar k = 0; k < 80; k++) begin : g_parity
    assign parity[k] = ^(h_all & PARITY_MAP[80 * k +: 80]);
  end

endmodule
