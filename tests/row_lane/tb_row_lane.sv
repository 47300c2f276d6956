module tb_row_lane;

  localparam int FIELDS = 38;
  localparam int MAX_ROWS = 4096;
  localparam int TIMEOUT = 2000;

  // FIELDS OF A ROW
  localparam int F_FLAGS = 0;
  localparam int F_ROW = 1;
  localparam int F_STRENGTH = 2;
  localparam int F_WORDS = 3;
  localparam int F_GAP = 4;
  localparam int F_WORD_DELAY = 5;
  localparam int F_RELEASE = 6;
  localparam int F_DATA = 7;
  localparam int F_TAU = 22;
  localparam int F_TAU_DELAY = 29;
  localparam int F_PARITY = 36;
  localparam int F_SYNDROME = 37;

  localparam int MEASURE_LAST_WORD = 1;
  localparam int MEASURE_TAU = 2;
  localparam int MEASURE_RATE = 4;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        lane_ready;
  logic        start_valid;
  logic [4:0]  start_row;
  logic [3:0]  start_strength;
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic        tau_valid;
  logic [2:0]  tau_stage;
  logic [9:0]  tau_data;
  logic        done_valid;
  logic        done_ready;
  logic [4:0]  done_row;
  logic [3:0]  done_strength;
  logic [79:0] done_parity;
  logic [69:0] done_syndrome;
  logic        scan_out;

  logic [79:0] vectors [1 + FIELDS * MAX_ROWS];
  int          rows;
  int          cycle = 0;

  int          start_cycle [MAX_ROWS];
  int          last_word_cycle [MAX_ROWS];
  int          newest_tau_cycle [MAX_ROWS];
  int          done_cycle [MAX_ROWS];

  int          released = 0;
  int          passed = 0;
  int          failed = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  row_lane dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       (scan_out),
    .lane_ready     (lane_ready),
    .start_valid    (start_valid),
    .start_row      (start_row),
    .start_strength (start_strength),
    .word_valid     (word_valid),
    .word_last      (word_last),
    .word_data      (word_data),
    .tau_valid      (tau_valid),
    .tau_stage      (tau_stage),
    .tau_data       (tau_data),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_row       (done_row),
    .done_strength  (done_strength),
    .done_parity    (done_parity),
    .done_syndrome  (done_syndrome)
  );

  function automatic logic [79:0] field(int row, int index);
    return vectors[1 + FIELDS * row + index];
  endfunction

  function automatic int field_int(int row, int index);
    return int'(field(row, index));
  endfunction

  // FORCED SYNDROMES
  // Stages go out in increasing order at their own offset from the start.
  task automatic send_taus(int row, int base);
    for (int s = 1; s < field_int(row, F_STRENGTH); s++) begin
      while (cycle < base + field_int(row, F_TAU_DELAY + s - 1)) begin
        @(negedge core_clk);
      end
      tau_valid = 1'b1;
      tau_stage = 3'(s);
      tau_data = 10'(field(row, F_TAU + s - 1));
      newest_tau_cycle[row] = cycle;
      @(negedge core_clk);
      tau_valid = 1'b0;
    end
  endtask

  // ROWS AND WORDS
  initial begin
    string path;
    int waited;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_row_lane: no +vectors=FILE");
    end
    $readmemh(path, vectors);
    rows = int'(vectors[0]);
    if (rows <= 0 || rows > MAX_ROWS) begin
      $fatal(1, "tb_row_lane: bad row count %0d in %s", rows, path);
    end

    rst_n = 1'b0;
    start_valid = 1'b0;
    start_row = '0;
    start_strength = '0;
    word_valid = 1'b0;
    word_last = 1'b0;
    word_data = '0;
    tau_valid = 1'b0;
    tau_stage = '0;
    tau_data = '0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;

    for (int row = 0; row < rows; row++) begin
      waited = 0;
      while (!lane_ready) begin
        @(negedge core_clk);
        waited++;
        if (waited > TIMEOUT) begin
          $display("FAIL: lane_ready stays low before row %0d", row);
          failed++;
          $finish;
        end
      end
      repeat (field_int(row, F_GAP)) @(negedge core_clk);

      start_valid = 1'b1;
      start_row = 5'(field(row, F_ROW));
      start_strength = 4'(field(row, F_STRENGTH));
      start_cycle[row] = cycle;
      fork
        send_taus(row, cycle);
      join_none
      @(negedge core_clk);
      start_valid = 1'b0;
      repeat (field_int(row, F_WORD_DELAY) - 1) @(negedge core_clk);

      for (int w = 0; w < field_int(row, F_WORDS); w++) begin
        word_valid = 1'b1;
        word_data = 64'(field(row, F_DATA + w));
        word_last = (w == field_int(row, F_WORDS) - 1);
        last_word_cycle[row] = cycle;
        @(negedge core_clk);
      end
      word_valid = 1'b0;
      word_last = 1'b0;
    end
  end

  // RELEASE AND COMPARE
  // The row on done_* is compared in the cycle it is released.
  initial begin
    int held;
    logic [79:0] expected_field;
    logic [69:0] expected_syndrome;

    done_ready = 1'b0;
    held = 0;
    forever begin
      @(negedge core_clk);
      done_ready = 1'b0;
      if (rst_n && done_valid && released < rows) begin
        if (held == 0) begin
          done_cycle[released] = cycle;
        end
        if (held >= field_int(released, F_RELEASE)) begin
          done_ready = 1'b1;
          expected_field = field(released, F_SYNDROME);
          expected_syndrome = expected_field[69:0];
          if (done_row == 5'(field(released, F_ROW))
              && done_strength == 4'(field(released, F_STRENGTH))
              && done_parity == field(released, F_PARITY)
              && done_syndrome == expected_syndrome) begin
            passed++;
          end else begin
            failed++;
            $display("FAIL: row %0d (index %0d, t %0d)", released, field_int(released, F_ROW), field_int(released, F_STRENGTH));
            $display("  parity   got %020h expected %020h", done_parity, field(released, F_PARITY));
            $display("  syndrome got %018h expected %018h", done_syndrome, expected_syndrome);
          end
          released++;
          held = 0;
        end else begin
          held++;
        end
      end
    end
  end

  // LANE OCCUPANCY
  // A lane holds at most three rows (streaming or held, finishing, and done). lane_ready
  // may lag a start by two cycles, so it is judged only from the fourth cycle after one.
  int          rows_in_lane = 0;
  int          last_start = -100;
  int          full_cycles = 0;
  int          full_ready_cycle = -1;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (rows_in_lane >= 3 && cycle > last_start + 3) begin
        full_cycles++;
        if (lane_ready && full_ready_cycle < 0) begin
          full_ready_cycle = cycle;
        end
      end
      rows_in_lane += int'(start_valid) - int'(done_valid && done_ready);
      if (start_valid) begin
        last_start = cycle;
      end
    end
  end

  // DONE REGISTER HOLD
  logic        holding = 1'b0;
  logic [4:0]  held_row;
  logic [3:0]  held_strength;
  logic [79:0] held_parity;
  logic [69:0] held_syndrome;
  int          hold_error_cycle = -1;

  always @(posedge core_clk) begin
    if (rst_n && holding && hold_error_cycle < 0
        && !(done_valid && done_row == held_row && done_strength == held_strength
             && done_parity == held_parity && done_syndrome == held_syndrome)) begin
      hold_error_cycle = cycle;
    end
    holding = rst_n && done_valid && !done_ready;
    held_row = done_row;
    held_strength = done_strength;
    held_parity = done_parity;
    held_syndrome = done_syndrome;
  end

  // MEASUREMENTS
  initial begin
    int last_word_latency [9];
    int worst_tau_latency;
    int worst_interval;
    int worst_interval_by_words [16];
    int interval;
    int previous_rate_row;
    int idle;

    idle = 0;
    while (released < rows && idle < TIMEOUT) begin
      @(negedge core_clk);
      idle = done_valid ? 0 : idle + 1;
    end
    repeat (4) @(negedge core_clk);

    if (released < rows) begin
      $display("FAIL: %0d of %0d rows were never released", rows - released, rows);
      failed += rows - released;
    end
    if (done_valid) begin
      $display("FAIL: done_valid after the last row");
      failed++;
    end

    for (int t = 0; t < 9; t++) begin
      last_word_latency[t] = -1;
    end
    worst_tau_latency = 0;
    worst_interval = 0;
    worst_interval_by_words[14] = 0;
    worst_interval_by_words[15] = 0;
    previous_rate_row = -1;
    for (int row = 0; row < released; row++) begin
      if ((field_int(row, F_FLAGS) & MEASURE_LAST_WORD) != 0) begin
        last_word_latency[field_int(row, F_STRENGTH)] = done_cycle[row] - last_word_cycle[row];
      end
      if ((field_int(row, F_FLAGS) & MEASURE_TAU) != 0) begin
        interval = done_cycle[row] - newest_tau_cycle[row];
        $display("newest tau to done_valid, t=%0d: %0d cycles", field_int(row, F_STRENGTH), interval);
        if (interval > worst_tau_latency) begin
          worst_tau_latency = interval;
        end
      end
      if ((field_int(row, F_FLAGS) & MEASURE_RATE) != 0) begin
        if (previous_rate_row >= 0) begin
          interval = start_cycle[row] - start_cycle[previous_rate_row];
          if (interval > worst_interval) begin
            worst_interval = interval;
          end
          if (interval > worst_interval_by_words[field_int(previous_rate_row, F_WORDS)]) begin
            worst_interval_by_words[field_int(previous_rate_row, F_WORDS)] = interval;
          end
        end
        previous_rate_row = row;
      end
    end

    for (int t = 1; t < 9; t++) begin
      $display("last word to done_valid, t=%0d: %0d cycles", t, last_word_latency[t]);
    end
    $display("newest tau to done_valid, worst: %0d cycles", worst_tau_latency);
    $display("row start interval after a 15-word row, worst: %0d cycles", worst_interval_by_words[15]);
    $display("row start interval after a 14-word row, worst: %0d cycles", worst_interval_by_words[14]);

    $display("cycles with three rows in the lane: %0d", full_cycles);

    // The stage chain gives two cycles from the newest tau_valid to done_valid, which is
    // tighter than the protocol's bound of four.
    if (worst_tau_latency > 2) begin
      $display("FAIL: newest tau to done_valid over 2 cycles");
      failed++;
    end
    if (full_cycles == 0) begin
      $display("FAIL: the lane never held three rows");
      failed++;
    end
    if (full_ready_cycle >= 0) begin
      $display("FAIL: lane_ready with three rows in the lane, first in cycle %0d", full_ready_cycle);
      failed++;
    end
    if (hold_error_cycle >= 0) begin
      $display("FAIL: done_* changed before done_ready, first in cycle %0d", hold_error_cycle);
      failed++;
    end
    if (worst_interval > 17 || worst_interval == 0) begin
      $display("FAIL: row start interval over 17 cycles");
      failed++;
    end
    if (scan_out !== 1'b0) begin
      $display("FAIL: scan_out is not 0");
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
