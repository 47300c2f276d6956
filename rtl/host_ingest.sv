// Host stream ingest: input registers, configuration beats and page boundaries.
module host_ingest
  import pronghorn_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,
  input  logic                     port_open,

  // HOST STREAM
  input  logic [2*WORD_BITS-1:0]   host_tdata,
  input  logic                     host_tuser,
  input  logic                     host_tlast,
  input  logic                     host_tvalid,
  output logic                     host_tready,
  output logic                     host_restart,
  output logic                     host_error,

  // PAGE CONTROL
  input  logic [1:0]               page_free,
  output logic                     page_start,
  output logic                     page_full,
  output logic                     page_discard,
  output logic                     fill_page,
  output logic [3:0]               pending_codewords,
  output logic [1:0]               pending_profile,

  // PAGE WRITES
  output logic                     write_valid,
  output logic                     write_page,
  output logic [1:0]               write_pair,
  output logic [7:0]               write_address,
  output logic [2*WORD_BITS-1:0]   write_data
);

  typedef enum logic [1:0] {
    BETWEEN,
    FILLING,
    DISCARDING
  } fill_mode_t;

  // INPUT REGISTERS
  logic                   beat_valid;
  logic                   beat_user;
  logic                   beat_last;
  logic [2*WORD_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= host_tvalid && host_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_user <= host_tuser;
    beat_last <= host_tlast;
    beat_data <= host_tdata;
  end

  // BEAT DECODE
  logic       config_beat;
  logic       data_beat;
  logic [3:0] config_codewords;
  logic [1:0] config_profile;
  logic       config_valid;

  assign config_beat = beat_valid && beat_user;
  assign data_beat = beat_valid && !beat_user;
  assign config_codewords = beat_data[CFG_CODEWORDS_MSB:CFG_CODEWORDS_LSB];
  assign config_profile = beat_data[CFG_PROFILE_MSB:CFG_PROFILE_LSB];
  assign config_valid = (config_codewords != '0) && (config_codewords <= 4'(MAX_CODEWORDS));

  // PENDING CONFIGURATION
  logic config_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (config_beat && config_valid),
    .test_enable (test_enable),
    .rst_n       (reset_n),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      pending_codewords <= '0;
      pending_profile <= '0;
    end else begin
      pending_codewords <= config_codewords;
      pending_profile <= config_profile;
    end
  end

  // PAGE TRACKING
  logic       restart;
  fill_mode_t mode;
  logic [9:0] beat_index;        // data beats already in the page
  logic [2:0] last_group;        // codewords - 1 of the page being filled
  logic       final_beat;        // the next data beat completes the page
  logic       discard_first;     // the next discarded beat is the first after a long page
  logic       error;

  logic       restart_next;
  fill_mode_t mode_next;
  logic       fill_page_next;
  logic [9:0] beat_index_next;
  logic [2:0] last_group_next;
  logic       final_beat_next;
  logic       discard_first_next;

  always_comb begin
    restart_next = restart;
    mode_next = mode;
    fill_page_next = fill_page;
    beat_index_next = beat_index;
    last_group_next = last_group;
    final_beat_next = final_beat;
    discard_first_next = discard_first;
    page_start = 1'b0;
    page_full = 1'b0;
    page_discard = 1'b0;
    error = 1'b0;

    if (config_beat) begin
      if (config_valid) begin
        restart_next = 1'b0;
      end else begin
        error = 1'b1;
      end
    end else if (data_beat && !restart) begin
      case (mode)
        BETWEEN: begin
          page_start = 1'b1;
          if (beat_last) begin
            page_discard = 1'b1;
            error = 1'b1;
          end else begin
            mode_next = FILLING;
            beat_index_next = 10'd1;
            last_group_next = 3'(pending_codewords - 4'd1);
            final_beat_next = 1'b0;
          end
        end
        FILLING: begin
          beat_index_next = beat_index + 10'd1;
          final_beat_next = (beat_index[9:7] == last_group) && (beat_index[6:0] == 7'h7e);
          if (final_beat) begin
            page_full = 1'b1;
            fill_page_next = !fill_page;
            beat_index_next = '0;
            discard_first_next = 1'b1;
            if (beat_last) begin
              mode_next = BETWEEN;
            end else begin
              mode_next = DISCARDING;
            end
          end else if (beat_last) begin
            page_discard = 1'b1;
            error = 1'b1;
            beat_index_next = '0;
            mode_next = BETWEEN;
          end
        end
        DISCARDING: begin
          error = discard_first;
          discard_first_next = 1'b0;
          if (beat_last) begin
            mode_next = BETWEEN;
          end
        end
        default: begin
          mode_next = BETWEEN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart <= 1'b1;
      mode <= BETWEEN;
      fill_page <= 1'b0;
      beat_index <= '0;
      last_group <= '0;
      final_beat <= 1'b0;
      discard_first <= 1'b0;
      host_error <= 1'b0;
    end else begin
      restart <= restart_next;
      mode <= mode_next;
      fill_page <= fill_page_next;
      beat_index <= beat_index_next;
      last_group <= last_group_next;
      final_beat <= final_beat_next;
      discard_first <= discard_first_next;
      host_error <= error;
    end
  end

  assign host_restart = restart;

  // PAGE WRITES
  logic write_next;

  assign write_next = data_beat && !restart
                      && ((mode == BETWEEN && !beat_last) || (mode == FILLING && (final_beat || !beat_last)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    write_page <= fill_page;
    write_pair <= beat_index[1:0];
    write_address <= beat_index[9:2];
    write_data <= beat_data;
  end

  // READY
  // host_tready looks one beat ahead: it accounts for the registered beat being
  // handled now and for the beat on the port in this cycle, so that it falls
  // right after the beat that leaves no free page for the next one.
  logic port_data;
  logic next_between;
  logic next_free;
  logic free_after;

  assign port_data = host_tvalid && host_tready && !host_tuser;
  assign free_after = page_discard || page_free[fill_page_next];

  always_comb begin
    next_between = 1'b0;
    next_free = 1'b1;
    if (!restart_next) begin
      case (mode_next)
        BETWEEN: begin
          next_between = !(port_data && !host_tlast);
          next_free = free_after;
        end
        FILLING: begin
          next_between = port_data && host_tlast;
          next_free = final_beat_next ? page_free[!fill_page_next] : 1'b1;
        end
        DISCARDING: begin
          next_between = port_data && host_tlast;
          next_free = page_free[fill_page_next];
        end
        default: begin
          next_between = 1'b0;
        end
      endcase
    end
  end

  // host_tready carries no reset, because port_open is 0 throughout reset and
  // the port may open in the last reset cycle.
  always_ff @(posedge clk) begin
    host_tready <= port_open && !(next_between && !next_free);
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
      start_on_free_page : assert (!page_start || page_free[fill_page]);
    end
  end

endmodule
