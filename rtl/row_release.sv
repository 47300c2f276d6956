// Releases finished rows from the row lanes, one a cycle and in row order.
module row_release
  import pronghorn_pkg::ROWS,
         pronghorn_pkg::STAGES,
         pronghorn_pkg::SYMBOL_BITS,
         pronghorn_pkg::PARITY_BITS,
         pronghorn_pkg::profile_strength;
#(
  parameter int ROW_LANES = pronghorn_pkg::ROW_LANES
) (
  input  logic                                          clk,
  input  logic                                          reset_n,

  // DISPATCH RECORD
  input  logic                                          start_valid,
  input  logic [2:0]                                    start_lane,
  input  logic                                          start_tag,
  input  logic [4:0]                                    start_row,

  // PAGE CONFIGURATION
  input  logic [1:0][3:0]                               page_codewords,
  input  logic [1:0][1:0]                               page_profile,

  // LANES
  input  logic [ROW_LANES-1:0]                          done_valid,
  input  logic [ROW_LANES-1:0][4:0]                     done_row,
  input  logic [ROW_LANES-1:0][3:0]                     done_strength,
  input  logic [ROW_LANES-1:0][PARITY_BITS-1:0]         done_parity,
  input  logic [ROW_LANES-1:0][STAGES*SYMBOL_BITS-1:0]  done_syndrome,
  output logic [ROW_LANES-1:0]                          done_ready,

  // OUTER STAGES
  output logic                                          release_valid,
  output logic [3:0]                                    release_strength,
  output logic [STAGES*SYMBOL_BITS-1:0]                 release_syndrome,
  output logic                                          codeword_done,
  output logic                                          page_encoded,
  output logic                                          taken_tag,        // codeword whose rows enter the outer encoders
  output logic [4:0]                                    taken_rows,       // its rows already taken
  output logic [1:0]                                    taken_profile,

  // REDUNDANCY PACKER
  output logic                                          row_valid,
  output logic                                          row_page,
  output logic [2:0]                                    row_codeword,
  output logic [4:0]                                    row_index,
  output logic [3:0]                                    row_strength,
  output logic [PARITY_BITS-1:0]                        row_parity,

  // FORCED SYNDROMES, watched by the turnaround check
  input  logic [ROW_LANES-1:0]                          lane_start,
  input  logic [ROW_LANES-1:0]                          tau_valid,
  input  logic [ROW_LANES-1:0][2:0]                     tau_stage
);

  localparam int LAST_ROW = ROWS - 1;

  // LANE OF EACH DISPATCHED ROW
  // At most two codewords are in flight, so a one-bit codeword tag tells them apart.
  logic [2*ROWS-1:0]         row_waiting;     // entry tag * 18 + row
  logic [2*ROWS-1:0][2:0]    row_lane;
  logic [5:0]                start_entry;
  logic [5:0]                next_entry;

  assign start_entry = start_tag ? 6'(ROWS) + 6'(start_row) : 6'(start_row);

  // NEXT ROW TO RELEASE
  logic       next_tag;
  logic [4:0] next_row;
  logic [2:0] next_codeword;
  logic       next_page;
  logic       head_waiting;
  logic [2:0] head_lane;
  logic       head_done;
  logic       head_blocked;
  logic       grant;
  logic       last_row;
  logic       last_codeword;

  assign next_entry = next_tag ? 6'(ROWS) + 6'(next_row) : 6'(next_row);
  assign head_waiting = row_waiting[next_entry];
  assign head_lane = row_lane[next_entry];
  assign last_row = (next_row == 5'(LAST_ROW));
  assign last_codeword = (next_codeword == 3'(page_codewords[next_page] - 4'd1));

  // A lane released in this cycle still shows the row it is handing over, so
  // it gets no second grant until its done register has moved on.
  always_comb begin
    head_done = 1'b0;
    head_blocked = 1'b0;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (head_lane == 3'(lane)) begin
        head_done = done_valid[lane];
        head_blocked = done_ready[lane];
      end
    end
  end

  assign grant = head_waiting && head_done && !head_blocked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_waiting <= '0;
    end else begin
      if (start_valid) begin
        row_waiting[start_entry] <= 1'b1;
      end
      if (grant) begin
        row_waiting[next_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      row_lane[start_entry] <= start_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_tag <= 1'b0;
      next_row <= '0;
      next_codeword <= '0;
      next_page <= 1'b0;
    end else if (grant) begin
      if (last_row) begin
        next_row <= '0;
        next_tag <= !next_tag;
        if (last_codeword) begin
          next_codeword <= '0;
          next_page <= !next_page;
        end else begin
          next_codeword <= next_codeword + 3'd1;
        end
      end else begin
        next_row <= next_row + 5'd1;
      end
    end
  end

  // GRANT REGISTERS
  logic       granted_last_row;
  logic       granted_last_codeword;
  logic       granted_page;
  logic [2:0] granted_codeword;
  logic [4:0] granted_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_ready <= '0;
    end else begin
      for (int lane = 0; lane < ROW_LANES; lane++) begin
        done_ready[lane] <= grant && (head_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      granted_last_row <= last_row;
      granted_last_codeword <= last_codeword;
      granted_page <= next_page;
      granted_codeword <= next_codeword;
      granted_row <= next_row;
    end
  end

  // RELEASED ROW
  // The outer encoders take the syndromes straight from the lane's done register.
  logic [4:0]             release_row;
  logic [PARITY_BITS-1:0] release_parity;

  always_comb begin
    release_row = '0;
    release_strength = '0;
    release_parity = '0;
    release_syndrome = '0;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      release_row = release_row | (done_ready[lane] ? done_row[lane] : '0);
      release_strength = release_strength | (done_ready[lane] ? done_strength[lane] : '0);
      release_parity = release_parity | (done_ready[lane] ? done_parity[lane] : '0);
      release_syndrome = release_syndrome | (done_ready[lane] ? done_syndrome[lane] : '0);
    end
  end

  assign release_valid = |done_ready;
  assign codeword_done = release_valid && granted_last_row;
  assign page_encoded = codeword_done && granted_last_codeword;

  // TAKEN POSITION
  logic taken_page;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_tag <= 1'b0;
      taken_rows <= '0;
      taken_page <= 1'b0;
    end else if (release_valid) begin
      if (granted_last_row) begin
        taken_rows <= '0;
        taken_tag <= !taken_tag;
        taken_page <= taken_page ^ granted_last_codeword;
      end else begin
        taken_rows <= taken_rows + 5'd1;
      end
    end
  end

  assign taken_profile = page_profile[taken_page];

  // PACKER REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_page <= granted_page;
    row_codeword <= granted_codeword;
    row_index <= release_row;
    row_strength <= release_strength;
    row_parity <= release_parity;
  end

  // STAGE TURNAROUND CHECK
  // A released information row followed by a stronger row closes one outer
  // stage, and the next row is that stage's first redundancy row. When its lane
  // already holds the row's earlier forced syndromes, the new one must be on the
  // lane's port two cycles after the release (RS step, then select register).
  logic [ROW_LANES-1:0][2:0] taus_received;
  logic                      watch_armed;
  logic                      watch_tag;
  logic [4:0]                watch_row;
  logic [2:0]                watch_stage;
  logic [2:0]                watch_lane;
  logic                      watch_ready;
  logic                      expect_tau;
  logic [2:0]                expect_lane;
  logic [2:0]                expect_stage;
  logic                      tau_seen;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (lane_start[lane]) begin
        taus_received[lane] <= '0;
      end else if (tau_valid[lane]) begin
        taus_received[lane] <= taus_received[lane] + 3'd1;
      end
    end
  end

  logic [5:0]                watch_entry;

  assign watch_entry = watch_tag ? 6'(ROWS) + 6'(watch_row) : 6'(watch_row);
  assign watch_lane = row_lane[watch_entry];

  always_comb begin
    watch_ready = 1'b0;
    tau_seen = 1'b0;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (watch_lane == 3'(lane)) begin
        watch_ready = row_waiting[watch_entry]
                      && (taus_received[lane] + 3'(tau_valid[lane]) + 3'd1 == watch_stage);
      end
      if (expect_lane == 3'(lane)) begin
        tau_seen = tau_valid[lane] && (tau_stage[lane] == expect_stage);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      watch_armed <= 1'b0;
      expect_tau <= 1'b0;
    end else begin
      watch_armed <= release_valid && !granted_last_row
                     && (profile_strength(page_profile[granted_page], 32'(release_row) + 1) > release_strength);
      expect_tau <= watch_armed && watch_ready;
    end
  end

  always_ff @(posedge clk) begin
    watch_tag <= taken_tag;
    watch_row <= release_row + 5'd1;
    watch_stage <= release_strength[2:0];
    expect_lane <= watch_lane;
    expect_stage <= watch_stage;
  end

  // CHECKS
  // Armed by the first reset, so that no check fires on the random state before it.
  // The initial value serves simulation only; the flag has no load in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      one_row_a_cycle : assert ((done_ready & (done_ready - 1'b1)) == '0);
      row_order : assert (!release_valid || release_row == granted_row);
      released_row_done : assert ((done_ready & ~done_valid) == '0);
      stage_turnaround : assert (!expect_tau || tau_seen);
    end
  end

endmodule
