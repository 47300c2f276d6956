// Forced syndromes of the two newest rows in a lane.
module lane_tau_store (
  input  logic        clk,
  input  logic        write,
  input  logic        write_slot,
  input  logic [2:0]  write_stage,     // 1 to 7
  input  logic [9:0]  write_data,
  input  logic        read_slot,
  output logic [69:0] read_tau         // stage s in bits [10s-1:10s-10]
);

  logic [69:0] slot_tau [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar s = 1; s < 8; s++) begin : g_stage
      always_ff @(posedge clk) begin
        if (write && write_slot == slot[0] && write_stage == s[2:0]) begin
          slot_tau[slot][10 * (s - 1) +: 10] <= write_data;
        end
      end
    end
  end

  assign read_tau = slot_tau[read_slot];

endmodule
