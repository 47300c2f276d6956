// Hands each row lane the forced syndromes of its waiting row, stage by stage.
module forced_select
  import pronghorn_pkg::ROWS,
         pronghorn_pkg::STAGES,
         pronghorn_pkg::SYMBOL_BITS,
         pronghorn_pkg::profile_strength;
#(
  parameter int ROW_LANES = pronghorn_pkg::ROW_LANES
) (
  input  logic                                    clk,
  input  logic                                    reset_n,

  // ROW STARTS
  input  logic [ROW_LANES-1:0]                    start_valid,
  input  logic [4:0]                              start_row,
  input  logic [3:0]                              start_strength,
  input  logic                                    start_tag,
  input  logic [1:0]                              start_profile,

  // OUTER STAGES
  input  logic                                    codeword_done,
  input  logic                                    taken_tag,
  input  logic [4:0]                              taken_rows,
  input  logic [1:0]                              taken_profile,
  input  logic [STAGES:1][SYMBOL_BITS-1:0]        stage_head,
  output logic [STAGES:1]                         stage_shift,

  // LANES
  output logic [ROW_LANES-1:0]                    tau_valid,
  output logic [ROW_LANES-1:0][2:0]               tau_stage,
  output logic [ROW_LANES-1:0][SYMBOL_BITS-1:0]   tau_data
);

  // k_s, the rows of strength s or less, which lead the row order
  function automatic logic [4:0] info_rows(input logic [1:0] row_profile, input logic [2:0] stage_index);
    logic [4:0] count;
    count = '0;
    for (int index = 0; index < ROWS; index++) begin
      if (profile_strength(row_profile, index) <= {1'b0, stage_index}) begin
        count = count + 5'd1;
      end
    end
    return count;
  endfunction

  // STAGE COMPLETION
  // Stage s of the taken codeword is complete once the next row to be taken has a
  // strength above s, so every information row has passed its encoder.
  logic [3:0]                 taken_next_strength;
  logic [STAGES:1]            stage_complete;
  logic [STAGES:1][4:0]       handed;      // forced syndromes of each stage handed out in this codeword

  assign taken_next_strength = profile_strength(taken_profile, 32'(taken_rows));

  always_comb begin
    for (int stage_index = 1; stage_index <= STAGES; stage_index++) begin
      stage_complete[stage_index] = (taken_next_strength > 4'(stage_index));
    end
  end

  // WAITING ROW OF EACH LANE
  logic [ROW_LANES-1:0]            waiting;
  logic [ROW_LANES-1:0][4:0]       row;
  logic [ROW_LANES-1:0][3:0]       strength;
  logic [ROW_LANES-1:0]            tag;         // codeword tag of the row
  logic [ROW_LANES-1:0][1:0]       profile;
  logic [ROW_LANES-1:0][2:0]       next_stage;
  logic [ROW_LANES-1:0][4:0]       offset;      // row - k_s: position among the stage's redundancy rows
  logic [ROW_LANES-1:0]            zero;        // k_s = 0, so the forced value is 0
  logic [ROW_LANES-1:0]            due;

  always_comb begin
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      due[lane] = waiting[lane]
                  && (zero[lane]
                      || (tag[lane] == taken_tag
                          && stage_complete[next_stage[lane]]
                          && offset[lane] == handed[next_stage[lane]]));
    end
  end

  always_comb begin
    stage_shift = '0;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (due[lane] && !zero[lane]) begin
        stage_shift[next_stage[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
    end else begin
      for (int lane = 0; lane < ROW_LANES; lane++) begin
        if (start_valid[lane]) begin
          waiting[lane] <= (start_strength > 4'd1);
        end else if (due[lane]) begin
          waiting[lane] <= (4'(next_stage[lane]) + 4'd1 < strength[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (start_valid[lane]) begin
        row[lane] <= start_row;
        strength[lane] <= start_strength;
        tag[lane] <= start_tag;
        profile[lane] <= start_profile;
        next_stage[lane] <= 3'd1;
        offset[lane] <= start_row - info_rows(start_profile, 3'd1);
        zero[lane] <= (info_rows(start_profile, 3'd1) == '0);
      end else if (due[lane]) begin
        next_stage[lane] <= next_stage[lane] + 3'd1;
        offset[lane] <= row[lane] - info_rows(profile[lane], next_stage[lane] + 3'd1);
        zero[lane] <= (info_rows(profile[lane], next_stage[lane] + 3'd1) == '0);
      end
    end
  end

  // HANDED COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n || codeword_done) begin
      handed <= '0;
    end else begin
      for (int stage_index = 1; stage_index <= STAGES; stage_index++) begin
        if (stage_shift[stage_index]) begin
          handed[stage_index] <= handed[stage_index] + 5'd1;
        end
      end
    end
  end

  // SELECT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tau_valid <= '0;
    end else begin
      tau_valid <= due;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (due[lane]) begin
        tau_stage[lane] <= next_stage[lane];
        tau_data[lane] <= zero[lane] ? '0 : stage_head[next_stage[lane]];
      end
    end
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
      for (int lane = 0; lane < ROW_LANES; lane++) begin
        start_while_waiting : assert (!(start_valid[lane] && waiting[lane]));
      end
      for (int stage_index = 1; stage_index <= STAGES; stage_index++) begin
        no_hand_out_after_codeword : assert (!(codeword_done && stage_shift[stage_index]));
      end
    end
  end

endmodule
