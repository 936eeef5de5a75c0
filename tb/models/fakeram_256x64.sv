// =============================================================================
// fakeram_256x64.sv
// Behavioural 256x64 SRAM model with fault injection
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // Fault injection
  // +sram_faultN=PATH:ADDRESS (N from 0 to 3) sticks bit 0 at 0 and bit 63 at 1
  // in the word ADDRESS of every instance whose path contains PATH.
  logic [255:0] faulty;

  // Gate netlists flatten the wrapper and the macro into one escaped name, and
  // the sign-off flattener prefixes it with another u_ (u_u_sram_b1_local.u_macro).
  // The path is matched after dropping escapes and that prefix, so PATH names a
  // macro by its RTL hierarchy in RTL and in both netlists.
  function automatic string rtl_path(string here);
    string path;
    int    i;
    path = "";
    i    = 0;
    while (i < here.len()) begin
      if (here[i] == "\\" || here[i] == " ")
        i++;
      else if ((path.len() == 0 || path[path.len() - 1] == ".") && here.substr(i, i + 3) == "u_u_")
        i += 2;
      else begin
        // A one-character substring, not the byte: vvp 13.0 crashed at
        // start-up on {path, here[i]} in the reset and scan-shift simulations.
        path = {path, here.substr(i, i)};
        i++;
      end
    end
    return path;
  endfunction

  initial begin
    string setting;
    string path;
    string number;
    string here;
    int    colon;
    int    address;
    faulty = '0;
    here   = rtl_path($sformatf("%m"));
    for (int n = 0; n < 4; n++) begin
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", n), setting)) begin
        colon = -1;
        for (int i = 0; i < setting.len(); i++) begin
          if (setting[i] == ":") colon = i;
        end
        if (colon > 0) begin
          path    = setting.substr(0, colon - 1);
          number  = setting.substr(colon + 1, setting.len() - 1);
          address = number.atoi();
          for (int i = 0; i + path.len() <= here.len(); i++) begin
            if (here.substr(i, i + path.len() - 1) == path)
              faulty[address[7:0]] = 1'b1;
          end
        end
      end
    end
  end

  function automatic logic [63:0] stored(input logic [7:0] address, input logic [63:0] value);
    if (faulty[address])
      return {1'b1, value[62:1], 1'b0};
    return value;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= stored(addr_in, wd_in);
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
