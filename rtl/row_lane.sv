// Row lane: encodes one BCH row of a codeword at a time.
module row_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  output logic        lane_ready,
  input  logic        start_valid,
  input  logic [4:0]  start_row,
  input  logic [3:0]  start_strength,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [63:0] word_data,
  input  logic        tau_valid,
  input  logic [2:0]  tau_stage,
  input  logic [9:0]  tau_data,
  output logic        done_valid,
  input  logic        done_ready,
  output logic [4:0]  done_row,
  output logic [3:0]  done_strength,
  output logic [79:0] done_parity,
  output logic [69:0] done_syndrome
);

  typedef enum logic [1:0] {
    FINISH_SYNDROME,
    FINISH_STAGES,
    FINISH_RELEASE
  } finish_phase_t;

  logic          lane_clk;
  logic          lane_active;
  logic          test_enable;

  logic          start_q;
  logic [4:0]    start_row_q;
  logic [3:0]    start_strength_q;
  logic          word_valid_q;
  logic          word_last_q;
  logic [63:0]   word_data_q;

  logic          row_open;           // words of the streaming row still to come
  logic          row_held;           // remainder complete, finish still busy
  logic          row_open_next;
  logic          row_held_next;
  logic [4:0]    row_index;
  logic [3:0]    row_strength;
  logic          last_word;

  logic          finish_busy;
  finish_phase_t finish_phase;
  logic [3:0]    finish_count;
  logic [2:0]    finish_stage;
  logic [4:0]    finish_row;
  logic [3:0]    finish_strength;
  logic          finish_slot;
  logic          finish_free;
  logic          finish_load;
  logic          finish_newest;
  logic          syndrome_step;
  logic          stage_go;
  logic [7:1]    stage_load;
  logic          tau_stored;
  logic          done_load;

  logic          newest_slot;
  logic [3:0]    newest_strength;
  logic [3:0]    newest_strength_next;
  logic [2:0]    tau_count;
  logic [2:0]    tau_count_next;
  logic          tau_slot;
  logic [3:0]    tau_expected_stage;
  logic [3:0]    tau_row_strength;
  logic          tau_expected;

  logic [79:0]   remainder;
  logic [79:0]   remainder_next;
  logic [79:0]   finish_source;
  logic [79:0]   data_syndrome;
  logic [69:0]   stored_tau;
  logic [79:0]   parity;
  logic [69:0]   syndrome;

  // SCAN
  // The chain is stitched in the flow.
  assign scan_out = 1'b0;

  // CLOCK GATE
  assign lane_active = start_q | row_open | row_held | finish_busy;
  assign test_enable = scan_en | test_mode;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (lane_active),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gated_clk   (lane_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      start_q <= start_valid;
      word_valid_q <= word_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    start_row_q <= start_row;
    start_strength_q <= start_strength;
    word_last_q <= word_last;
  end

  always_ff @(posedge lane_clk) begin
    word_data_q <= word_data;
  end

  // STREAMING ROW
  assign last_word = word_valid_q & word_last_q;
  assign row_open_next = start_q | (row_open & ~last_word);
  assign row_held_next = (row_held | last_word) & ~finish_load;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      row_held <= 1'b0;
    end else begin
      row_open <= row_open_next;
      row_held <= row_held_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start_q) begin
      row_index <= start_row_q;
      row_strength <= start_strength_q;
    end
  end

  lane_remainder u_remainder (
    .clk            (lane_clk),
    .clear          (start_q),
    .word_valid     (word_valid_q),
    .word_data      (word_data_q),
    .remainder      (remainder),
    .remainder_next (remainder_next)
  );

  // FORCED SYNDROME BOOKKEEPING
  // Forced syndromes always belong to the newest row in the lane. A start in
  // the input register makes its row the newest at once, because the top may
  // send stage 1 in the cycle after start_valid.
  assign tau_slot = newest_slot ^ start_q;
  assign tau_row_strength = start_q ? start_strength_q : newest_strength;
  assign tau_expected_stage = start_q ? 4'd1 : {1'b0, tau_count} + 4'd1;
  assign tau_expected = (tau_expected_stage < tau_row_strength) & ({1'b0, tau_stage} == tau_expected_stage);
  assign tau_count_next = start_q ? {2'b0, tau_valid} : tau_count + {2'b0, tau_valid};
  assign newest_strength_next = start_q ? start_strength_q : newest_strength;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      newest_slot <= 1'b0;
      newest_strength <= 4'd1;
      tau_count <= 3'd0;
    end else begin
      newest_slot <= tau_slot;
      newest_strength <= newest_strength_next;
      tau_count <= tau_count_next;
    end
  end

  lane_tau_store u_tau_store (
    .clk         (lane_clk),
    .write       (tau_valid),
    .write_slot  (tau_slot),
    .write_stage (tau_stage),
    .write_data  (tau_data),
    .read_slot   (finish_slot),
    .read_tau    (stored_tau)
  );

  // LANE READY
  // A new row needs an empty remainder stage and every forced syndrome of the
  // newest row. The start itself drops lane_ready two cycles later, which the
  // top covers by leaving three cycles between starts.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= ~row_open_next & ~row_held_next & ({1'b0, tau_count_next} + 4'd1 == newest_strength_next);
    end
  end

  // FINISH CONTROL
  assign done_load = finish_busy & (finish_phase == FINISH_RELEASE) & (~done_valid | done_ready);
  assign finish_free = ~finish_busy | done_load;
  assign finish_load = (last_word | row_held) & finish_free;
  assign finish_source = last_word ? remainder_next : remainder;
  assign syndrome_step = finish_busy & (finish_phase == FINISH_SYNDROME);

  // A stage runs once its forced syndrome is stored, or as it arrives on the
  // port when the finishing row is the newest one. A start in the input
  // register is left out of finish_newest to keep start_q off this path. It is
  // harmless, because a start is only taken once the finishing row has every
  // forced syndrome, and tau_count still holds that row's count in that cycle.
  assign finish_newest = ~row_open & ~row_held;
  assign tau_stored = ~finish_newest | (tau_count >= finish_stage);
  assign stage_go = finish_busy & (finish_phase == FINISH_STAGES) & (tau_stored | tau_valid);

  for (genvar s = 1; s < 8; s++) begin : g_stage_load
    assign stage_load[s] = stage_go & (finish_stage == s[2:0]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finish_busy <= 1'b0;
      finish_phase <= FINISH_SYNDROME;
      finish_count <= 4'd0;
      finish_stage <= 3'd1;
    end else if (finish_load) begin
      finish_busy <= 1'b1;
      finish_phase <= FINISH_SYNDROME;
      finish_count <= 4'((5'd9 + {1'b0, row_strength}) >> 1);
      finish_stage <= 3'd1;
    end else if (done_load) begin
      finish_busy <= 1'b0;
    end else if (syndrome_step) begin
      finish_count <= finish_count - 4'd1;
      if (finish_count == 4'd1 && finish_strength == 4'd1) begin
        finish_phase <= FINISH_RELEASE;
      end else if (finish_count == 4'd1) begin
        finish_phase <= FINISH_STAGES;
      end
    end else if (stage_go) begin
      finish_stage <= finish_stage + 3'd1;
      if ({1'b0, finish_stage} + 4'd1 == finish_strength) begin
        finish_phase <= FINISH_RELEASE;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (finish_load) begin
      finish_row <= row_index;
      finish_strength <= row_strength;
      finish_slot <= newest_slot;
    end
  end

  // FINISH DATAPATH
  lane_syndrome u_syndrome (
    .clk           (lane_clk),
    .load          (finish_load),
    .odd_strength  (row_strength[0]),
    .remainder     (finish_source),
    .step          (syndrome_step),
    .data_syndrome (data_syndrome)
  );

  lane_parity u_parity (
    .clk           (lane_clk),
    .clear         (finish_load),
    .stage_load    (stage_load),
    .tau_from_port (~tau_stored),
    .tau_data      (tau_data),
    .stored_tau    (stored_tau),
    .data_syndrome (data_syndrome),
    .parity        (parity),
    .syndrome      (syndrome)
  );

  // DONE REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_load | (done_valid & ~done_ready);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (done_load) begin
      done_row <= finish_row;
      done_strength <= finish_strength;
      done_parity <= parity;
    end
  end

  // Forced stages report their tau, the others the row's own syndrome.
  for (genvar s = 1; s < 8; s++) begin : g_done_syndrome
    always_ff @(posedge lane_clk) begin
      if (done_load) begin
        done_syndrome[10 * (s - 1) +: 10] <= (s < finish_strength) ? stored_tau[10 * (s - 1) +: 10] : syndrome[10 * (s - 1) +: 10];
      end
    end
  end

  // PROTOCOL CHECKS
  // Armed by the first reset, so that no check fires on the random state before it.
  // The initial value serves simulation only; the flag has no load in the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start_valid && (!lane_ready || start_q)));
      assert (!(start_q && (start_strength_q == 4'd0 || start_strength_q > 4'd8)));
      assert (!(word_valid_q && !row_open));
      assert (!(tau_valid && !tau_expected));
      assert (!(done_ready && !done_valid));
    end
  end

endmodule
