// =============================================================================
// mgt_model.sv
// Reference model and copy scoreboard of Boulia-MGT
// =============================================================================

package mgt_model_pkg;

  import mgt_pkg::*;

  localparam int GROUPS       = 4096;
  localparam int QUEUE_KEYS   = 16;
  localparam int ISOLATION    = 24;
  localparam int ERROR_LIMIT  = 40;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic logic [31:0] descriptor(logic last, logic [1:0] kind, int index, logic [21:0] tag);
    return {1'b1, last, kind, index[5:0], tag};
  endfunction

  // ---------------------------------------------------------------------------
  // One accepted lookup
  // ---------------------------------------------------------------------------
  class lookup_record;
    logic [21:0] tag;
    logic [11:0] group;
    longint      accepted;
    longint      last_edge;
    int          last_bus;
    bit          started;
    bit          isolated;
    int          total;
    logic [31:0] expected [$];
  endclass

  // ---------------------------------------------------------------------------
  // Block model
  // ---------------------------------------------------------------------------
  class mgt_model;

    // Table and injected SRAM faults
    logic [63:0] fabric_map [GROUPS];
    logic [63:0] local_map  [GROUPS];
    bit          fault_word [SLICES][MACROS][WORDS];

    // Registers
    bit          count_enable;
    logic [31:0] lookups_count;
    logic [31:0] updates_count;
    logic [31:0] parity_drops;
    logic [31:0] op_drops;
    logic [31:0] copies_count;
    bit          bist_done;
    logic [31:0] bist_fail;
    logic [31:0] bist_first [SLICES];

    // Scoreboard
    lookup_record pending [logic [21:0]];
    logic [21:0]  bank_order [QUEUE_KEYS][$];
    longint       edge_cycle;
    bit           edge_ready;
    int           edge_bank_bus [QUEUE_KEYS];
    longint       last_update_cycle;
    longint       descriptors_taken;
    longint       lookups_taken;
    int           worst_first_copy;
    int           isolated_lookups;

    function new();
      load_faults();
      worst_first_copy  = -1;
      isolated_lookups  = 0;
      descriptors_taken = 0;
      lookups_taken     = 0;
      edge_cycle        = 0;
      core_reset();
    endfunction

    // -------------------------------------------------------------------------
    // Faults and table storage
    // -------------------------------------------------------------------------

    // A fault PATH is matched against the SRAM wrapper instance names
    // u_sliceS.u_sram_bB_fabric and u_sliceS.u_sram_bB_local, the same names
    // that the SRAM model matches against its own path.
    function void load_faults();
      string setting;
      string path;
      string name;
      string bitmap_name;
      string number;
      int    colon;
      int    address;
      int    named;
      foreach (fault_word[slice, macro, word])
        fault_word[slice][macro][word] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if ($value$plusargs($sformatf("sram_fault%0d=%%s", n), setting)) begin
          colon = -1;
          for (int i = 0; i < setting.len(); i++) begin
            if (setting[i] == ":")
              colon = i;
          end
          if (colon <= 0) begin
            fail($sformatf("cannot read +sram_fault%0d=%s", n, setting));
            continue;
          end
          path    = setting.substr(0, colon - 1);
          number  = setting.substr(colon + 1, setting.len() - 1);
          address = number.atoi();
          named   = 0;
          for (int slice = 0; slice < SLICES; slice++) begin
            for (int macro = 0; macro < MACROS; macro++) begin
              bitmap_name = "fabric";
              if (macro % 2)
                bitmap_name = "local";
              name = $sformatf("mgt_tb.dut.u_slice%0d.u_sram_b%0d_%s.", slice, macro / 2, bitmap_name);
              if (contains(name, path)) begin
                fault_word[slice][macro][address[7:0]] = 1'b1;
                named++;
              end
            end
          end
          if (named == 0)
            fail($sformatf("+sram_fault%0d=%s names no macro of the design", n, setting));
        end
      end
    endfunction

    function bit contains(string text, string part);
      for (int i = 0; i + part.len() <= text.len(); i++) begin
        if (text.substr(i, i + part.len() - 1) == part)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // The SRAM model sticks bit 0 at 0 and bit 63 at 1 on every write of a faulty word.
    function logic [63:0] stored(logic [11:0] group, bit bitmap, logic [63:0] value);
      int slice = group[2:0];
      int macro = 2 * group[3] + bitmap;
      if (fault_word[slice][macro][group[11:4]])
        return {1'b1, value[62:1], 1'b0};
      return value;
    endfunction

    function void clear_table();
      for (int group = 0; group < GROUPS; group++) begin
        fabric_map[group] = stored(group[11:0], 1'b0, 64'd0);
        local_map[group]  = stored(group[11:0], 1'b1, 64'd0);
      end
    endfunction

    function bit faults_present();
      foreach (fault_word[slice, macro, word]) begin
        if (fault_word[slice][macro][word])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Resets and BIST
    // -------------------------------------------------------------------------
    function void core_reset();
      pending.delete();
      foreach (bank_order[key])
        bank_order[key].delete();
      clear_table();
      count_enable      = 1'b1;
      lookups_count     = '0;
      updates_count     = '0;
      parity_drops      = '0;
      op_drops          = '0;
      copies_count      = '0;
      bist_done         = 1'b0;
      bist_fail         = '0;
      last_update_cycle = edge_cycle;
      foreach (bist_first[slice])
        bist_first[slice] = '0;
    endfunction

    function void bist_started();
      bist_done = 1'b0;
      bist_fail = '0;
      foreach (bist_first[slice])
        bist_first[slice] = '0;
    endfunction

    // Every read of a faulty word fails, and the first failing read is in the
    // ascending r0 element, so the lowest faulty address of a slice is first,
    // with the lowest macro number at that address.
    function void bist_finished();
      for (int slice = 0; slice < SLICES; slice++) begin
        bist_first[slice] = '0;
        for (int word = WORDS - 1; word >= 0; word--) begin
          for (int macro = MACROS - 1; macro >= 0; macro--) begin
            if (fault_word[slice][macro][word]) begin
              bist_fail[4 * slice + macro] = 1'b1;
              bist_first[slice] = {1'b1, 21'd0, macro[1:0], word[7:0]};
            end
          end
        end
      end
      bist_done = 1'b1;
      clear_table();
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------
    function logic [31:0] status_idle();
      return {27'd0, bist_done & |bist_fail, bist_done, 1'b0, 1'b0, 1'b1};
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      if (address >= REG_BIST_FIRST && address < REG_BIST_FIRST + SLICES)
        return bist_first[address - REG_BIST_FIRST];
      case (address)
        REG_ID:           return BLOCK_ID;
        REG_CONTROL:      return {31'd0, count_enable};
        REG_STATUS:       return status_idle();
        REG_BIST_START:   return '0;
        REG_BIST_FAIL:    return bist_fail;
        REG_LOOKUPS:      return lookups_count;
        REG_UPDATES:      return updates_count;
        REG_PARITY_DROPS: return parity_drops;
        REG_OP_DROPS:     return op_drops;
        REG_COPIES:       return copies_count;
        default:          return '0;
      endcase
    endfunction

    function void register_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL:      count_enable  = data[0];
        REG_LOOKUPS:      lookups_count = '0;
        REG_UPDATES:      updates_count = '0;
        REG_PARITY_DROPS: parity_drops  = '0;
        REG_OP_DROPS:     op_drops      = '0;
        REG_COPIES:       copies_count  = '0;
        default:          ;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    // Called once per core edge out of reset, before the transfers of that edge.
    function void edge_begin(longint cycle, bit ready0, bit ready1);
      edge_cycle = cycle;
      edge_ready = ready0 & ready1;
      foreach (edge_bank_bus[key])
        edge_bank_bus[key] = -1;
      if (!edge_ready)
        spoil_waiting();
    endfunction

    // A lookup still waiting for its first copy has met contention.
    function void spoil_waiting();
      foreach (pending[tag]) begin
        if (!pending[tag].started)
          pending[tag].isolated = 1'b0;
      end
    endfunction

    function void lookup(logic [47:0] data);
      lookup_record record;
      logic [63:0]  fabric_members;
      logic [63:0]  local_members;
      logic [21:0]  tag   = data[33:12];
      logic [11:0]  group = data[11:0];

      if (pending.exists(tag))
        fail($sformatf("testbench reused tag %h", tag));
      record           = new();
      record.tag       = tag;
      record.group     = group;
      record.accepted  = edge_cycle;
      record.last_edge = -1;
      record.last_bus  = -1;
      record.started   = 1'b0;
      record.isolated  = edge_ready && pending.num() == 0 &&
                         edge_cycle - last_update_cycle >= ISOLATION;
      spoil_waiting();

      // Members after exclusion
      fabric_members = fabric_map[group];
      local_members  = local_map[group];
      if (data[40])
        fabric_members[data[39:34]] = 1'b0;
      if (data[47])
        local_members[data[46:41]] = 1'b0;

      for (int index = 0; index < BITMAP_BITS; index++) begin
        if (fabric_members[index])
          record.expected.push_back(descriptor(1'b0, KIND_FABRIC, index, tag));
      end
      for (int index = 0; index < BITMAP_BITS; index++) begin
        if (local_members[index])
          record.expected.push_back(descriptor(1'b0, KIND_LOCAL, index, tag));
      end
      if (record.expected.size() == 0)
        record.expected.push_back(descriptor(1'b1, KIND_NONE, 0, tag));
      else
        record.expected[record.expected.size() - 1][30] = 1'b1;
      record.total = record.expected.size();

      pending[tag] = record;
      bank_order[group[3:0]].push_back(tag);
      lookups_taken++;
      if (count_enable)
        lookups_count++;
    endfunction

    function void update(logic [79:0] data);
      logic [1:0]  op     = data[78:77];
      bit          bitmap = data[76];
      logic [11:0] group  = data[75:64];
      logic [63:0] mask   = data[63:0];
      logic [63:0] old_value;
      logic [63:0] new_value;

      last_update_cycle = edge_cycle;
      spoil_waiting();
      if (^data) begin
        if (count_enable)
          parity_drops++;
        return;
      end
      if (op == OP_INVALID) begin
        if (count_enable)
          op_drops++;
        return;
      end

      old_value = bitmap ? local_map[group] : fabric_map[group];
      case (op)
        OP_JOIN:  new_value = old_value | mask;
        OP_LEAVE: new_value = old_value & ~mask;
        default:  new_value = mask;
      endcase
      if (bitmap)
        local_map[group] = stored(group, 1'b1, new_value);
      else
        fabric_map[group] = stored(group, 1'b0, new_value);
      if (count_enable)
        updates_count++;
    endfunction

    // -------------------------------------------------------------------------
    // Copy beats
    // -------------------------------------------------------------------------
    function void beat(int bus, logic [127:0] data);
      logic [31:0] slot;
      int          count = 0;
      bit          gap   = 1'b0;

      for (int k = 0; k < DESCRIPTORS; k++) begin
        slot = data[32 * k +: 32];
        if (slot[31]) begin
          if (gap)
            fail($sformatf("copy%0d beat %h has a valid slot %0d above an empty one", bus, data, k));
          count++;
        end else begin
          gap = 1'b1;
          if (slot != '0)
            fail($sformatf("copy%0d beat %h has unused slot %0d not zero", bus, data, k));
        end
      end
      if (count == 0)
        fail($sformatf("copy%0d beat %h has no valid slot", bus, data));

      for (int k = 0; k < DESCRIPTORS; k++) begin
        slot = data[32 * k +: 32];
        if (slot[31])
          copy(bus, slot);
      end
    endfunction

    function void copy(int bus, logic [31:0] slot);
      lookup_record record;
      logic [21:0]  tag = slot[21:0];
      logic [31:0]  expected;
      int           key;

      descriptors_taken++;
      if (count_enable)
        copies_count++;
      if (slot[29:28] == 2'b11)
        fail($sformatf("copy%0d descriptor %h has kind 11", bus, slot));
      if (!pending.exists(tag)) begin
        fail($sformatf("copy%0d descriptor %h belongs to no outstanding lookup", bus, slot));
        return;
      end
      record = pending[tag];
      key    = record.group[3:0];

      // Order against other lookups and other beats of this edge
      if (record.last_edge == edge_cycle && record.last_bus != bus)
        fail($sformatf("tag %h has copies in beats of both buses at one edge", tag));
      if (edge_bank_bus[key] >= 0 && edge_bank_bus[key] != bus)
        fail($sformatf("lookups of slice %0d bank %0d leave on both buses at one edge",
                       key % 8, key / 8));
      if (bank_order[key].size() == 0 || bank_order[key][0] != tag)
        fail($sformatf("tag %h (group %h) leaves before an earlier lookup of its bank", tag,
                       record.group));
      edge_bank_bus[key] = bus;
      record.last_edge   = edge_cycle;
      record.last_bus    = bus;

      // First copy latency
      if (!record.started) begin
        record.started = 1'b1;
        if (record.isolated) begin
          isolated_lookups++;
          if (edge_cycle - record.accepted > worst_first_copy)
            worst_first_copy = edge_cycle - record.accepted;
        end
      end

      expected = record.expected.pop_front();
      if (slot != expected)
        fail($sformatf("copy%0d tag %h group %h copy %0d of %0d: expected %h, got %h", bus, tag,
                       record.group, record.total - record.expected.size(), record.total,
                       expected, slot));
      if (record.expected.size() == 0) begin
        pending.delete(tag);
        foreach (bank_order[key][i]) begin
          if (bank_order[key][i] == tag) begin
            bank_order[key].delete(i);
            break;
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------
    function int outstanding();
      return pending.num();
    endfunction

    function void report_outstanding();
      int shown = 0;
      foreach (pending[tag]) begin
        if (shown < 8)
          fail($sformatf("lookup tag %h group %h accepted at cycle %0d still misses %0d of %0d copies",
                         tag, pending[tag].group, pending[tag].accepted,
                         pending[tag].expected.size(), pending[tag].total));
        shown++;
      end
    endfunction

    function int members(logic [11:0] group);
      return $countones(fabric_map[group]) + $countones(local_map[group]);
    endfunction

  endclass

endpackage
