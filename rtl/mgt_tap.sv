// =============================================================================
// mgt_tap.sv
// IEEE 1149.1 TAP with register access
// =============================================================================

module mgt_tap
  import mgt_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Register access, held while request is high
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  // Controller states, in the customary encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0]             state;
  logic [3:0]             state_next;
  logic [IR_BITS-1:0]     instruction;
  logic [IR_BITS-1:0]     instruction_shift;
  logic [ACCESS_BITS-1:0] data_shift;
  logic [ACCESS_BITS-1:0] data_shifted;
  logic                   acknowledge_sync;
  logic                   load;
  logic                   loaded;
  logic                   started;
  logic                   complete;
  logic [31:0]            result;
  logic                   select_idcode;
  logic                   select_access;

  mgt_sync u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // TAP flops reset from trst_n without a tck edge
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction       <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= IR_CAPTURE;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[IR_BITS-1:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default: ;
      endcase
    end
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_access = instruction == IR_REG_ACCESS;

  // Data registers share one shift register, entered at the top bit of the
  // selected length and read out at bit 0
  always_comb begin
    data_shifted = {1'b0, data_shift[ACCESS_BITS-1:1]};
    if (select_access) begin
      data_shifted[ACCESS_BITS-1] = tdi;
    end else if (select_idcode) begin
      data_shifted[31] = tdi;
    end else begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_access) begin
        data_shift <= {complete, started ? request_address : 8'd0, result};
      end else if (select_idcode) begin
        data_shift <= {9'd0, IDCODE};
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Held request
  // Loaded on the way into Update-DR, a tck cycle before the request rises,
  // and only once the last access has fully closed, including the fall of
  // its acknowledge. No reset, because the register file can still sample it
  // for two core cycles after trst_n asserts.
  assign load = (state == EXIT1_DR || state == EXIT2_DR) && tms && select_access && !request &&
                !acknowledge_sync;

  always_ff @(posedge tck) begin
    if (load) begin
      request_write   <= data_shift[40];
      request_address <= data_shift[39:32];
      request_data    <= data_shift[31:0];
    end
  end

  // Register access handshake
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      loaded   <= 1'b0;
      started  <= 1'b0;
      request  <= 1'b0;
      complete <= 1'b0;
      result   <= 32'd0;
    end else begin
      loaded <= load;
      if (loaded) begin
        request  <= 1'b1;
        started  <= 1'b1;
        complete <= 1'b0;
      end else if (request && acknowledge_sync) begin
        request  <= 1'b0;
        complete <= 1'b1;
        result   <= request_write ? request_data : acknowledge_data;
      end
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
