// =============================================================================
// mgt_skid_buffer.sv
// Two-entry request buffer with registered ready
// =============================================================================

module mgt_skid_buffer #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  // Port side
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [1:0]       in_older,

  // Dispatcher side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       out_older,
  output logic [WIDTH-1:0] second_data,
  input  logic             out_pop,
  input  logic             early_pop,
  input  logic             older_done,
  output logic [1:0]       count
);

  logic             reset_n;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic [1:0]       head_older;
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic [1:0]       tail_older;

  logic             push;
  logic [1:0]       head_older_next;
  logic [1:0]       tail_older_next;
  logic             tail_valid_next;
  logic             tail_valid_early;

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign push        = in_valid & in_ready;
  assign out_valid   = head_valid;
  assign out_data    = head_data;
  assign out_older   = head_older;
  assign second_data = tail_data;
  assign count       = {1'b0, head_valid} + {1'b0, tail_valid};

  // Age against the other port
  assign head_older_next = (older_done && head_older != 2'd0) ? head_older - 2'd1 : head_older;
  assign tail_older_next = (older_done && tail_older != 2'd0) ? tail_older - 2'd1 : tail_older;

  always_comb begin
    if (out_pop) begin
      tail_valid_next = tail_valid & push;
    end else begin
      tail_valid_next = tail_valid | (head_valid & push);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_data  <= '0;
      head_older <= 2'd0;
      tail_valid <= 1'b0;
      tail_data  <= '0;
      tail_older <= 2'd0;
    end else begin
      if (out_pop && tail_valid) begin
        head_valid <= 1'b1;
        head_data  <= tail_data;
        head_older <= tail_older_next;
      end else if (out_pop || !head_valid) begin
        head_valid <= push;
        head_data  <= in_data;
        head_older <= in_older;
      end else begin
        head_older <= head_older_next;
      end

      if (push && head_valid && (out_pop == tail_valid)) begin
        tail_data  <= in_data;
        tail_older <= in_older;
      end else begin
        tail_older <= tail_older_next;
      end
      tail_valid <= tail_valid_next;
    end
  end

  // Ready register
  // Ready counts only on a pop that is settled early in the cycle, a subset
  // of out_pop. It may then drop for a cycle while the tail slot frees, which
  // keeps the other port's head off this path.
  always_comb begin
    if (early_pop) begin
      tail_valid_early = tail_valid & push;
    end else begin
      tail_valid_early = tail_valid | (head_valid & push);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ~tail_valid_early;
    end
  end

endmodule
