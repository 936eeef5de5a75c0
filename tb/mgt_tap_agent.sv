// =============================================================================
// mgt_tap_agent.sv
// TAP driver and tdo checker
// =============================================================================

module mgt_tap_agent
  import mgt_pkg::*;
  import mgt_model_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam real DRIVE_DELAY = 1.7;
  localparam int  IDLE_CYCLES = 4;

  typedef enum logic [3:0] {
    RESET, IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Pins are driven from this process alone. Verilator 5.046 does not
  // re-evaluate logic fed by a variable that a class method writes, which
  // would delay tms by one tck cycle at the design.
  logic tms_next = 1'b1;
  logic tdi_next = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  always @(negedge tck) begin
    #(DRIVE_DELAY);
    tms = tms_next;
    tdi = tdi_next;
  end

  // ---------------------------------------------------------------------------
  // State follower and tdo checker
  // ---------------------------------------------------------------------------
  tap_state_t state         = RESET;
  logic [3:0] current_ir    = IR_IDCODE;
  bit         live          = 1'b0;
  bit         aborted       = 1'b0;
  int         updates_seen  = 0;
  real        update_time   = 0.0;
  int         release_edges = 0;
  bit         released      = 1'b0;

  function automatic tap_state_t next_state(tap_state_t from, bit mode);
    case (from)
      RESET:      return mode ? RESET      : IDLE;
      IDLE:       return mode ? SELECT_DR  : IDLE;
      SELECT_DR:  return mode ? SELECT_IR  : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR   : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR   : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR  : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR   : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR  : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR  : IDLE;
      SELECT_IR:  return mode ? RESET      : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR   : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR   : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR  : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR   : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR  : SHIFT_IR;
      default:    return mode ? SELECT_DR  : IDLE;
    endcase
  endfunction

  // trst_n is released through a two-stage synchronizer, so the TAP stays in
  // Test-Logic-Reset at the first two tck edges after trst_n rises.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state         = RESET;
      current_ir    = IR_IDCODE;
      live          = 1'b1;
      aborted       = 1'b1;
      release_edges = 0;
    end else begin
      if (live && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name()));
      if (release_edges < 2)
        release_edges++;
      else
        state = next_state(state, tms);
      if (release_edges == 2)
        released = 1'b1;
      if (state == RESET)
        current_ir = IR_IDCODE;
      if (state == UPDATE_DR) begin
        updates_seen++;
        update_time = $realtime;
      end
    end
  end

  always @(tdo) begin
    if (live && trst_n && tck)
      fail("tdo changed while tck was high");
  end

  // Test-Logic-Reset is entered at once, without a tck edge. This is judged
  // only once the TAP has left reset. From a random start its reset
  // synchronizer can already be low at power-up, and a two-state simulation
  // then clears the TAP flops only at their next tck edge.
  always @(negedge trst_n) begin
    #(0.05);
    if (released && tdo !== 1'b0)
      fail("tdo not 0 just after trst_n was asserted");
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  class tap_driver;

    // -------------------------------------------------------------------------
    // Cycles and scans
    // -------------------------------------------------------------------------

    // A scan cut by trst_n stops driving until the test clears the abort.
    task clear_abort();
      aborted = 1'b0;
      pending = 1'b0;
    endtask

    // tdo is read just after the rising edge, where it still holds the value of
    // the falling edge before, and the follower has moved on.
    task step(input bit mode, input bit data, output bit sampled);
      sampled = 1'b0;
      if (aborted)
        return;
      @(negedge tck);
      tms_next = mode;
      tdi_next = data;
      @(posedge tck);
      #(0.1);
      sampled = tdo;
    endtask

    task idle(input int cycles);
      bit sampled;
      repeat (cycles)
        step(1'b0, 1'b0, sampled);
    endtask

    task expect_state(input tap_state_t wanted);
      if (!aborted && state != wanted)
        fail($sformatf("TAP driver expected state %s, follower has %s", wanted.name(), state.name()));
    endtask

    // Test-Logic-Reset by tms alone, ending in Run-Test/Idle
    task reset_by_tms();
      bit sampled;
      repeat (5)
        step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      expect_state(IDLE);
    endtask

    task to_idle();
      bit sampled;
      for (int i = 0; i < 3 && state == RESET; i++)
        step(1'b0, 1'b0, sampled);
      expect_state(IDLE);
    endtask

    task scan_ir(input logic [3:0] code);
      bit         sampled;
      logic [3:0] captured;
      to_idle();
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      for (int i = 0; i < IR_BITS; i++) begin
        step(i == IR_BITS - 1, code[i], sampled);
        captured[i] = sampled;
      end
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      if (!aborted && captured != IR_CAPTURE)
        fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
      if (!aborted)
        current_ir = code;
    endtask

    // An IR scan that leaves Capture-IR at once, pauses before and after
    // shifting, and resumes the shift from Exit2-IR
    task scan_ir_paused(input logic [3:0] code);
      bit         sampled;
      logic [3:0] captured;
      to_idle();
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      expect_state(EXIT1_IR);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      expect_state(SHIFT_IR);
      for (int i = 0; i < IR_BITS; i++) begin
        step(i == IR_BITS - 1, code[i], sampled);
        captured[i] = sampled;
      end
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      expect_state(UPDATE_IR);
      step(1'b0, 1'b0, sampled);
      if (!aborted && captured != IR_CAPTURE)
        fail($sformatf("Capture-IR shifted out %b after Pause-IR, expected %b", captured, IR_CAPTURE));
      if (!aborted)
        current_ir = code;
    endtask

    task select(input logic [3:0] code);
      if (current_ir != code)
        scan_ir(code);
    endtask

    // A DR scan from Run-Test/Idle, ending in Run-Test/Idle or parked in Pause-DR
    task scan_dr(input int length, input logic [63:0] bits_in, output logic [63:0] bits_out,
                           input bit park);
      bit sampled;
      to_idle();
      bits_out = '0;
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      for (int i = 0; i < length; i++) begin
        step(i == length - 1, bits_in[i], sampled);
        bits_out[i] = sampled;
      end
      if (park) begin
        step(1'b0, 1'b0, sampled);
      end else begin
        step(1'b1, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
      end
    endtask

    // From Pause-DR through Update-DR to Run-Test/Idle
    task unpark();
      bit sampled;
      expect_state(PAUSE_DR);
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
    endtask

    // -------------------------------------------------------------------------
    // Instructions
    // -------------------------------------------------------------------------
    task check_idcode();
      logic [63:0] captured;
      select(IR_IDCODE);
      scan_dr(32, 64'($urandom()), captured, 1'b0);
      if (captured[31:0] != IDCODE)
        fail($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE));
    endtask

    // Called with trst_n just released and no tck edge since. tms is 0, 0, 1
    // and 0 at the first four edges. A TAP that follows tms before the third
    // edge is then in Capture-DR, one that starts after it is still in
    // Test-Logic-Reset, and only a TAP that starts at the third edge is in
    // Run-Test/Idle and shifts out IDCODE.
    task idcode_after_release();
      bit          sampled;
      logic [63:0] captured;
      @(posedge tck);
      #(0.1);
      step(1'b0, 1'b0, sampled);
      expect_state(RESET);
      step(1'b1, 1'b0, sampled);
      expect_state(RESET);
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      expect_state(SHIFT_DR);
      for (int i = 0; i < 32; i++) begin
        step(i == 31, 1'b0, sampled);
        captured[i] = sampled;
      end
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      if (captured[31:0] != IDCODE)
        fail($sformatf("IDCODE from the third tck edge after trst_n read %h, expected %h",
                       captured[31:0], IDCODE));
    endtask

    // IDCODE with Capture-DR left at once and the shift entered from Exit2-DR
    task check_idcode_paused();
      bit          sampled;
      logic [63:0] captured;
      select(IR_IDCODE);
      to_idle();
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      expect_state(EXIT1_DR);
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      expect_state(SHIFT_DR);
      for (int i = 0; i < 32; i++) begin
        step(i == 31, 1'b0, sampled);
        captured[i] = sampled;
      end
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      if (!aborted && captured[31:0] != IDCODE)
        fail($sformatf("IDCODE read %h after Exit1-DR and Pause-DR, expected %h", captured[31:0], IDCODE));
    endtask

    task prepare_first_edge();
      tms_next = 1'b0;
      tdi_next = 1'b0;
    endtask

    task check_bypass(input logic [3:0] code);
      logic [63:0] pattern = {$urandom(), $urandom()};
      logic [63:0] captured;
      scan_ir(code);
      scan_dr(24, pattern, captured, 1'b0);
      if (captured[23:0] != {pattern[22:0], 1'b0})
        fail($sformatf("instruction %b: 24 bits through BYPASS gave %h from %h", code,
                       captured[23:0], pattern[23:0]));
    endtask

    // -------------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------------

    // Every REG_ACCESS scan starts one access and captures the result of the
    // one before, so an access is checked by the next scan.
    bit          pending       = 1'b0;
    bit          pending_write = 1'b0;
    logic [7:0]  pending_address;
    logic [31:0] pending_data;
    bit          pending_check = 1'b0;
    logic [31:0] pending_expected;
    string       pending_what;

    task scan_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                     input bit park, output logic [40:0] previous);
      logic [63:0] captured;
      select(IR_REG_ACCESS);
      scan_dr(ACCESS_BITS, {23'd0, write, address, data}, captured, park);
      previous = captured[40:0];
      if (aborted) begin
        pending = 1'b0;
        return;
      end
      if (pending) begin
        check_result(pending_write, pending_address, pending_data, previous);
        if (pending_check && previous[31:0] !== pending_expected)
          fail($sformatf("TAP read of %s (%h): expected %h, got %h", pending_what, pending_address,
                         pending_expected, previous[31:0]));
      end
      pending         = 1'b1;
      pending_write   = write;
      pending_address = address;
      pending_data    = data;
      pending_check   = 1'b0;
      if (!park)
        idle(IDLE_CYCLES);
    endtask

    function void check_result(bit write, logic [7:0] address, logic [31:0] data,
                               logic [40:0] result);
      if (!result[40])
        fail($sformatf("TAP access to %h not complete at Capture-DR", address));
      if (result[39:32] != address)
        fail($sformatf("TAP access to %h captured address %h", address, result[39:32]));
      if (write && result[31:0] != data)
        fail($sformatf("TAP write of %h to %h captured data %h", data, address, result[31:0]));
    endfunction

    // The pending read must return this value.
    function void expect_pending(logic [31:0] expected, string what);
      pending_check    = 1'b1;
      pending_expected = expected;
      pending_what     = what;
    endfunction

    task expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [40:0] previous;
      scan_access(1'b0, address, 32'($urandom()), 1'b0, previous);
      expect_pending(expected, what);
    endtask

    task write(input logic [7:0] address, input logic [31:0] data);
      logic [40:0] previous;
      scan_access(1'b1, address, data, 1'b0, previous);
    endtask

    // A read whose value is needed at once costs a second scan.
    task read(input logic [7:0] address, output logic [31:0] value);
      logic [40:0] previous;
      scan_access(1'b0, address, 32'($urandom()), 1'b0, previous);
      scan_access(1'b0, REG_ID, 32'($urandom()), 1'b0, previous);
      value = previous[31:0];
    endtask

    task flush();
      logic [40:0] previous;
      if (pending)
        scan_access(1'b0, REG_ID, 32'($urandom()), 1'b0, previous);
    endtask

  endclass

  tap_driver driver = new();

endmodule
