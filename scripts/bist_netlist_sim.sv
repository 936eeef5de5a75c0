// =============================================================================
// bist_netlist_sim.sv
// Ring and TAP reads of the BIST result registers
// =============================================================================

module bist_netlist_sim
  import mgt_pkg::*;
(
  input logic        ring_clk,
  input logic        ring_in_valid,
  input logic [47:0] ring_in_data,
  input logic        ring_out_valid,
  input logic [47:0] ring_out_data,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        tdo
);

  function automatic bit result_register(logic [7:0] address);
    return address == REG_STATUS || address == REG_BIST_FAIL || address[7:3] == REG_BIST_FIRST[7:3];
  endfunction

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  // The node answers a message in the next ring_clk cycle, so an answer is
  // taken only when the message before it was a read for this node.
  logic read_before = 1'b0;

  always @(posedge ring_clk) begin
    if (read_before && ring_out_valid && ring_out_data[47:46] == RING_DONE && ring_out_data[45:40] == RING_NODE) begin
      if (result_register(ring_out_data[39:32]))
        $display("BIST_READ %02h %08h", ring_out_data[39:32], ring_out_data[31:0]);
    end
    read_before <= ring_in_valid && ring_in_data[47:46] == RING_READ && ring_in_data[45:40] == RING_NODE;
  end

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  // The TAP is followed from its pins alone. Its reset is released through a
  // two-stage synchronizer, so it follows tms from the third tck edge after
  // trst_n rises. A REG_ACCESS scan shifts out the result of the access that
  // the scan before it started, so the kind and address of that access are
  // kept until the next Update-DR.
  typedef enum logic [3:0] {
    RESET, IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_state(tap_state_t from, bit mode);
    case (from)
      RESET:      return mode ? RESET     : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET     : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return mode ? SELECT_DR : IDLE;
      default:    return RESET;
    endcase
  endfunction

  tap_state_t             tap_state     = RESET;
  int                     release_edges = 0;
  logic [IR_BITS-1:0]     ir_shift      = '0;
  logic [IR_BITS-1:0]     instruction   = IR_IDCODE;
  logic [ACCESS_BITS-1:0] shifted_in    = '0;
  logic [ACCESS_BITS-1:0] shifted_out   = '0;
  int                     shifted       = 0;
  bit                     access_open   = 1'b0;
  bit                     access_write  = 1'b0;
  logic [7:0]             access_address;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state     <= RESET;
      release_edges <= 0;
      instruction   <= IR_IDCODE;
      access_open   <= 1'b0;
    end else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
    end else begin
      tap_state <= next_state(tap_state, tms);
      case (tap_state)
        RESET:      instruction <= IR_IDCODE;
        SHIFT_IR:   ir_shift    <= {tdi, ir_shift[IR_BITS-1:1]};
        UPDATE_IR:  instruction <= ir_shift;
        CAPTURE_DR: shifted     <= 0;
        SHIFT_DR: begin
          shifted_in  <= {tdi, shifted_in[ACCESS_BITS-1:1]};
          shifted_out <= {tdo, shifted_out[ACCESS_BITS-1:1]};
          shifted     <= shifted + 1;
        end
        UPDATE_DR: begin
          if (instruction == IR_REG_ACCESS && shifted == ACCESS_BITS) begin
            if (access_open && !access_write && shifted_out[40] && shifted_out[39:32] == access_address
                && result_register(access_address))
              $display("BIST_TAP_READ %02h %08h", access_address, shifted_out[31:0]);
            access_open    <= 1'b1;
            access_write   <= shifted_in[40];
            access_address <= shifted_in[39:32];
          end
        end
        default: ;
      endcase
    end
  end

endmodule

bind mgt_tb bist_netlist_sim u_bist_reads (.*);
