// =============================================================================
// mgt_regfile.sv
// Registers, counters and ring and TAP access
// =============================================================================

module mgt_regfile
  import mgt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                commit_rst_n,
  input  logic                                ring_link_rst_n,
  input  logic                                tap_link_rst_n,

  // Ring access, held by the ring node while its request is high
  input  logic                                ring_request,
  input  logic                                ring_write,
  input  logic [7:0]                          ring_address,
  input  logic [31:0]                         ring_write_data,
  output logic                                ring_acknowledge,
  output logic [31:0]                         ring_read_data,

  // TAP access, held by the TAP while its request is high
  input  logic                                tap_request,
  input  logic                                tap_write,
  input  logic [7:0]                          tap_address,
  input  logic [31:0]                         tap_write_data,
  output logic                                tap_acknowledge,
  output logic [31:0]                         tap_read_data,

  // Events
  input  logic                                lookup_accepted,
  input  logic                                update_applied,
  input  logic                                parity_drop,
  input  logic                                op_drop,
  input  logic [2:0]                          copies0,
  input  logic [2:0]                          copies1,

  // BIST controller
  input  logic                                status_ready,
  input  logic                                status_clearing,
  input  logic                                status_bist_busy,
  input  logic                                status_bist_done,
  input  logic                                status_bist_fail,
  input  logic [SLICES*MACROS-1:0]            bist_fail,
  input  logic [SLICES-1:0]                   bist_first_fail,
  input  logic [SLICES*2-1:0]                 bist_first_macro,
  input  logic [SLICES*WORD_BITS-1:0]         bist_first_address,
  output logic                                bist_start_write
);

  logic        reset_n;
  logic        ring_pending;
  logic        tap_pending;
  logic        ring_waiting;
  logic        tap_waiting;
  logic        stage_open;
  logic        ring_select;
  logic        tap_select;
  logic        select;
  logic        select_write;
  logic [7:0]  select_address;
  logic [31:0] select_data;
  logic [31:0] ring_read_value;
  logic [31:0] tap_read_value;
  logic [31:0] read_value;
  logic [31:0] read_staged;
  logic        ring_staged;
  logic        tap_staged;
  logic        ring_commit;
  logic        tap_commit;
  logic        write_control;
  logic        control_value;
  logic        count_enable;
  logic        clear_lookups;
  logic        clear_updates;
  logic        clear_parity;
  logic        clear_op;
  logic        clear_copies;

  logic        lookup_event;
  logic        update_event;
  logic        parity_event;
  logic        op_event;
  logic [3:0]  copies_event;

  logic [31:0] lookups;
  logic [31:0] updates;
  logic [31:0] parity_drops;
  logic [31:0] op_drops;
  logic [31:0] copies;

  // Register map
  function automatic logic [31:0] register_value(input logic [7:0] address);
    register_value = 32'd0;
    case (address)
      REG_ID:           register_value = BLOCK_ID;
      REG_CONTROL:      register_value = {31'd0, count_enable};
      REG_STATUS:       register_value = {27'd0, status_bist_fail, status_bist_done, status_bist_busy,
                                          status_clearing, status_ready};
      REG_BIST_FAIL:    register_value = bist_fail;
      REG_LOOKUPS:      register_value = lookups;
      REG_UPDATES:      register_value = updates;
      REG_PARITY_DROPS: register_value = parity_drops;
      REG_OP_DROPS:     register_value = op_drops;
      REG_COPIES:       register_value = copies;
      default: begin
        if (address[7:3] == REG_BIST_FIRST[7:3]) begin
          register_value = {bist_first_fail[address[2:0]], 21'd0,
                            bist_first_macro[2*address[2:0] +: 2],
                            bist_first_address[WORD_BITS*address[2:0] +: WORD_BITS]};
        end
      end
    endcase
  endfunction

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Request synchronizers
  mgt_sync u_ring_request_sync (
    .clk      (clk),
    .rst_n    (ring_link_rst_n),
    .async_in (ring_request),
    .sync_out (ring_pending)
  );

  mgt_sync u_tap_request_sync (
    .clk      (clk),
    .rst_n    (tap_link_rst_n),
    .async_in (tap_request),
    .sync_out (tap_pending)
  );

  // Access selection, ring first
  // An access is selected and read at one edge and committed at the next.
  // Only one access is in the stage at a time, so a read always sees the
  // writes committed before it. The address select carries no reset term.
  assign ring_waiting   = ring_pending & ~ring_acknowledge;
  assign tap_waiting    = tap_pending & ~tap_acknowledge;
  assign stage_open     = ~ring_staged & ~tap_staged & reset_n;
  assign ring_select    = ring_waiting & stage_open;
  assign tap_select     = tap_waiting & ~ring_waiting & stage_open;
  assign select         = ring_select | tap_select;
  assign select_write   = ring_waiting ? ring_write      : tap_write;
  assign select_address = ring_waiting ? ring_address    : tap_address;
  assign select_data    = ring_waiting ? ring_write_data : tap_write_data;

  // Read multiplexers
  // The ring and the TAP hold their addresses steady while their requests
  // are high, so each gets a read multiplexer of its own, and the late
  // synchronizer output only picks between the two values.
  assign ring_read_value = register_value(ring_address);
  assign tap_read_value  = register_value(tap_address);
  assign read_value      = ring_waiting ? ring_read_value : tap_read_value;

  // Access stage
  always_ff @(posedge clk) begin
    read_staged <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!ring_link_rst_n) begin
      ring_staged <= 1'b0;
    end else begin
      ring_staged <= ring_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!tap_link_rst_n) begin
      tap_staged <= 1'b0;
    end else begin
      tap_staged <= tap_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_control    <= 1'b0;
      control_value    <= 1'b0;
      bist_start_write <= 1'b0;
      clear_lookups    <= 1'b0;
      clear_updates    <= 1'b0;
      clear_parity     <= 1'b0;
      clear_op         <= 1'b0;
      clear_copies     <= 1'b0;
    end else begin
      write_control    <= select & select_write & select_address == REG_CONTROL;
      control_value    <= select_data[0];
      bist_start_write <= select & select_write & select_address == REG_BIST_START & select_data[0];
      clear_lookups    <= select & select_write & select_address == REG_LOOKUPS;
      clear_updates    <= select & select_write & select_address == REG_UPDATES;
      clear_parity     <= select & select_write & select_address == REG_PARITY_DROPS;
      clear_op         <= select & select_write & select_address == REG_OP_DROPS;
      clear_copies     <= select & select_write & select_address == REG_COPIES;
    end
  end

  // Commit
  // The synchronizer output asserts without a clock, so no access is answered
  // at an edge inside a core reset. A write made at such an edge is undone by
  // the local reset two edges later, and the access is served again after the
  // release.
  assign ring_commit = ring_staged & commit_rst_n & reset_n;
  assign tap_commit  = tap_staged & commit_rst_n & reset_n;

  // Handshake responses
  // Each side of a handshake takes the reset of the domain that starts it,
  // never the core reset. A core reset alone could otherwise clear an
  // acknowledge that the ring or TAP has already sampled while its request
  // is still high, and the access would be performed twice. The read data
  // has no reset for the same reason.
  always_ff @(posedge clk) begin
    if (!ring_link_rst_n) begin
      ring_acknowledge <= 1'b0;
    end else if (ring_commit) begin
      ring_acknowledge <= 1'b1;
    end else if (!ring_pending) begin
      ring_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!tap_link_rst_n) begin
      tap_acknowledge <= 1'b0;
    end else if (tap_commit) begin
      tap_acknowledge <= 1'b1;
    end else if (!tap_pending) begin
      tap_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_staged) begin
      ring_read_data <= read_staged;
    end
    if (tap_staged) begin
      tap_read_data <= read_staged;
    end
  end

  // Held request checks
  // The ring node and the TAP must load their fields before they raise the
  // request and keep them until the acknowledge falls, so no edge here can
  // sample them changing. The last values exist only for these assertions,
  // which synthesis removes with them.
  logic        check_armed = 1'b0;
  logic [40:0] ring_fields_last;
  logic [40:0] tap_fields_last;

  always_ff @(posedge clk) begin
    check_armed      <= 1'b1;
    ring_fields_last <= {ring_write, ring_address, ring_write_data};
    tap_fields_last  <= {tap_write, tap_address, tap_write_data};
    if (check_armed && (ring_request || ring_acknowledge)) begin
      assert ({ring_write, ring_address, ring_write_data} == ring_fields_last)
        else $error("ring request fields changed while its request or acknowledge was high");
    end
    if (check_armed && (tap_request || tap_acknowledge)) begin
      assert ({tap_write, tap_address, tap_write_data} == tap_fields_last)
        else $error("TAP request fields changed while its request or acknowledge was high");
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_enable <= 1'b1;
    end else if (write_control) begin
      count_enable <= control_value;
    end
  end

  // Counter events
  // Events are registered before they are added, so a clearing write also
  // drops the registered events and those of its own cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_event <= 1'b0;
      update_event <= 1'b0;
      parity_event <= 1'b0;
      op_event     <= 1'b0;
      copies_event <= 4'd0;
    end else begin
      lookup_event <= lookup_accepted & ~clear_lookups;
      update_event <= update_applied & ~clear_updates;
      parity_event <= parity_drop & ~clear_parity;
      op_event     <= op_drop & ~clear_op;
      copies_event <= clear_copies ? 4'd0 : {1'b0, copies0} + {1'b0, copies1};
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookups      <= 32'd0;
      updates      <= 32'd0;
      parity_drops <= 32'd0;
      op_drops     <= 32'd0;
      copies       <= 32'd0;
    end else begin
      if (clear_lookups) begin
        lookups <= 32'd0;
      end else if (count_enable) begin
        lookups <= lookups + {31'd0, lookup_event};
      end

      if (clear_updates) begin
        updates <= 32'd0;
      end else if (count_enable) begin
        updates <= updates + {31'd0, update_event};
      end

      if (clear_parity) begin
        parity_drops <= 32'd0;
      end else if (count_enable) begin
        parity_drops <= parity_drops + {31'd0, parity_event};
      end

      if (clear_op) begin
        op_drops <= 32'd0;
      end else if (count_enable) begin
        op_drops <= op_drops + {31'd0, op_event};
      end

      if (clear_copies) begin
        copies <= 32'd0;
      end else if (count_enable) begin
        copies <= copies + {28'd0, copies_event};
      end
    end
  end

endmodule
