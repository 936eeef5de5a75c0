// =============================================================================
// mgt_bist_control.sv
// Port opening, table clear wait and BIST sequencing
// =============================================================================

module mgt_bist_control
  import mgt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Requests and block state
  input  logic                             start_write,
  input  logic                             top_empty,

  // Slices, west half slices 0 to 3, east half slices 4 to 7
  input  logic [SLICES-1:0]                slice_idle,
  output logic                             west_bist_active,
  output logic                             west_bist_start,
  output logic                             east_bist_active,
  output logic                             east_bist_start,
  input  logic [SLICES-1:0]                slice_bist_done,
  input  logic [SLICES*MACROS-1:0]         slice_bist_fail,
  input  logic [SLICES*2-1:0]              slice_bist_first_macro,
  input  logic [SLICES*WORD_BITS-1:0]      slice_bist_first_address,

  // Ports and status
  output logic                             ports_open,
  output logic                             status_clearing,
  output logic                             status_bist_busy,
  output logic                             status_bist_done,
  output logic                             status_bist_fail,
  output logic [SLICES*MACROS-1:0]         bist_fail,
  output logic [SLICES-1:0]                bist_first_fail,
  output logic [SLICES*2-1:0]              bist_first_macro,
  output logic [SLICES*WORD_BITS-1:0]      bist_first_address
);

  // Consecutive quiet cycles needed before the block counts as drained or
  // cleared. It covers the registers between a slice and its idle flag here.
  localparam int QUIET_CYCLES = 16;

  typedef enum logic [2:0] {
    CLEAR,
    OPEN,
    DRAIN,
    ACTIVE,
    RUN,
    RECOVER
  } state_t;

  logic                             reset_n;
  state_t                           state;
  logic                             start_pending;
  logic                             bist_active;
  logic                             bist_start;
  logic [4:0]                       quiet_count;
  logic                             quiet;
  logic                             quiet_hold;
  logic                             start_take;
  logic                             all_idle;
  logic [SLICES-1:0]                idle;
  logic [SLICES-1:0]                done;
  logic [SLICES*MACROS-1:0]         fail;
  logic [SLICES*2-1:0]              first_macro;
  logic [SLICES*WORD_BITS-1:0]      first_address;
  logic [SLICES-1:0]                done_seen;
  logic                             result_valid;
  logic [SLICES-1:0]                capture;

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Slice status registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle          <= '0;
      done          <= '0;
      fail          <= '0;
      first_macro   <= '0;
      first_address <= '0;
    end else begin
      idle          <= slice_idle;
      done          <= slice_bist_done;
      fail          <= slice_bist_fail;
      first_macro   <= slice_bist_first_macro;
      first_address <= slice_bist_first_address;
    end
  end

  assign all_idle = &idle;

  // Quiet timer
  // In RUN the same timer holds off the done flags, which may still show the
  // previous run until the slices have seen the new start.
  assign quiet      = quiet_count == 5'(QUIET_CYCLES);
  assign quiet_hold = state == RUN || (all_idle && top_empty);
  assign start_take = start_write && (state == OPEN || (state == CLEAR && !start_pending));

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= CLEAR;
      quiet_count   <= 5'd0;
      start_pending <= 1'b0;
      ports_open    <= 1'b0;
      bist_active   <= 1'b0;
      bist_start    <= 1'b0;
      done_seen     <= '0;
      result_valid  <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      if (!quiet_hold) begin
        quiet_count <= 5'd0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 5'd1;
      end

      if (start_take) begin
        result_valid <= 1'b0;
      end

      case (state)
        CLEAR: begin
          if (start_take) begin
            start_pending <= 1'b1;
          end
          if (quiet) begin
            quiet_count <= 5'd0;
            if (start_pending || start_take) begin
              state         <= DRAIN;
              start_pending <= 1'b0;
            end else begin
              state      <= OPEN;
              ports_open <= 1'b1;
            end
          end
        end

        OPEN: begin
          quiet_count <= 5'd0;
          if (start_take) begin
            state      <= DRAIN;
            ports_open <= 1'b0;
          end
        end

        DRAIN: begin
          if (quiet) begin
            state       <= ACTIVE;
            quiet_count <= 5'd0;
            bist_active <= 1'b1;
          end
        end

        ACTIVE: begin
          state       <= RUN;
          quiet_count <= 5'd0;
          bist_start  <= 1'b1;
          done_seen   <= '0;
        end

        RUN: begin
          if (quiet) begin
            done_seen <= done_seen | done;
          end
          if (&done_seen) begin
            state       <= RECOVER;
            quiet_count <= 5'd0;
            bist_active <= 1'b0;
          end
        end

        RECOVER: begin
          if (quiet) begin
            state        <= OPEN;
            quiet_count  <= 5'd0;
            ports_open   <= 1'b1;
            result_valid <= 1'b1;
          end
        end

        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // Slice broadcast registers
  // One copy per half of the strip, so each slice pin is driven straight from
  // a register. Both signals take the same extra cycle, and the quiet timer
  // covers it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_bist_active <= 1'b0;
      west_bist_start  <= 1'b0;
      east_bist_active <= 1'b0;
      east_bist_start  <= 1'b0;
    end else begin
      west_bist_active <= bist_active;
      west_bist_start  <= bist_start;
      east_bist_active <= bist_active;
      east_bist_start  <= bist_start;
    end
  end

  // Results
  // The slice outputs reach this point through the status registers above,
  // so each capture is a plain enable on registered values.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_capture
    assign capture[slice] = state == RUN && quiet && done[slice] && !done_seen[slice];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail          <= '0;
      bist_first_fail    <= '0;
      bist_first_macro   <= '0;
      bist_first_address <= '0;
    end else if (start_take) begin
      bist_fail          <= '0;
      bist_first_fail    <= '0;
      bist_first_macro   <= '0;
      bist_first_address <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (capture[slice]) begin
          bist_fail[MACROS*slice +: MACROS] <= fail[MACROS*slice +: MACROS];
          bist_first_fail[slice]            <= |fail[MACROS*slice +: MACROS];
          if (|fail[MACROS*slice +: MACROS]) begin
            bist_first_macro[2*slice +: 2]                   <= first_macro[2*slice +: 2];
            bist_first_address[WORD_BITS*slice +: WORD_BITS] <= first_address[WORD_BITS*slice +: WORD_BITS];
          end
        end
      end
    end
  end

  // Status
  assign status_clearing  = state == CLEAR || state == RECOVER;
  assign status_bist_busy = start_pending || state == DRAIN || state == ACTIVE || state == RUN || state == RECOVER;
  assign status_bist_done = result_valid;
  assign status_bist_fail = result_valid & (|bist_fail);

endmodule
