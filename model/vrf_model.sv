// Reference model of Seginus-VRF as seen at its ports
package vrf_model;
  import vrf_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [LANES-1:0] lane_mask_t;

  localparam bit PORT_ALU = 1'b0;
  localparam bit PORT_MEM = 1'b1;

  // Latency of a pass that meets no conflict and no pending row
  localparam int LATENCY_PASS = 6;
  localparam int LATENCY_HIGH = 7;

  // Decoded operation
  function automatic logic [OP_BITS-1:0] make_op(bit wave64, bit [2:0] src_en, bit dst_en, bit dst_port,
                                                 bit [8:0] src0, bit [8:0] src1, bit [8:0] src2,
                                                 bit [8:0] dst, bit [15:0] tag, bit [63:0] ctl);
    logic [OP_BITS-1:0] op;
    op = '0;
    op[OP_WAVE64] = wave64;
    op[OP_SRC0_EN] = src_en[0];
    op[OP_SRC1_EN] = src_en[1];
    op[OP_SRC2_EN] = src_en[2];
    op[OP_DST_EN] = dst_en;
    op[OP_DST_PORT] = dst_port;
    op[OP_SRC0_LSB +: 9] = src0;
    op[OP_SRC1_LSB +: 9] = src1;
    op[OP_SRC2_LSB +: 9] = src2;
    op[OP_DST_LSB +: 9] = dst;
    op[OP_TAG_LSB +: TAG_BITS] = tag;
    op[OP_CTL_LSB +: CTL_BITS] = ctl;
    return op;
  endfunction

  function automatic bit [8:0] op_src(logic [OP_BITS-1:0] op, int k);
    return op[OP_SRC0_LSB + 9 * k +: 9];
  endfunction

  function automatic bit [8:0] op_dst(logic [OP_BITS-1:0] op);
    return op[OP_DST_LSB +: 9];
  endfunction

  function automatic bit [15:0] op_tag(logic [OP_BITS-1:0] op);
    return op[OP_TAG_LSB +: TAG_BITS];
  endfunction

  // Row naming
  function automatic bit [1:0] row_bank(bit [8:0] row);
    return row[8:7];
  endfunction

  function automatic bit [8:0] make_row(bit [1:0] bank, bit [6:0] index);
    return {bank, index};
  endfunction

  function automatic bit [8:0] wave32_name(bit [8:0] row);
    return {row[6:0], row[8:7]};
  endfunction

  function automatic bit [8:0] wave64_name(bit [8:0] row, bit top_bit);
    bit half;
    half = row[0];
    return {top_bit, row[6:1], row[8:7] ^ {half, 1'b0}};
  endfunction

  function automatic row_t expand_mask(lane_mask_t mask);
    row_t wide;
    for (int l = 0; l < LANES; l++) begin
      wide[32 * l +: 32] = {32{mask[l]}};
    end
    return wide;
  endfunction

  // What the south port shows for one pass
  typedef struct {
    bit wave64;
    bit half;
    bit [TAG_BITS-1:0] tag;
    bit [CTL_BITS-1:0] ctl;
    bit dst_valid;
    bit dst_port;
    bit [8:0] dst;
    row_t src [OPERANDS];
  } delivery_t;

  class vrf_pass;
    int id;
    int op_id;
    logic [OP_BITS-1:0] op;
    bit wave64;
    bit half;
    bit [2:0] src_en;
    bit [8:0] src_row [OPERANDS];
    bit dst_en;
    bit dst_port;
    bit [8:0] dst_row;
    longint take_cycle;
    int oldest_open;
    bit conflict;
    bit pending;
    bit racing;
    bit behind_return;
    bit measured;
    row_t value [OPERANDS];
    lane_mask_t known [OPERANDS];

    // Results still owed to a source, and later writes it may show; flat queues keyed by operand
    int wait_operand [$];
    int wait_producer [$];
    int alt_operand [$];
    row_t alt_data [$];
    lane_mask_t alt_mask [$];

    function int waits_left(int k);
      int count;
      count = 0;
      for (int j = 0; j < wait_operand.size(); j++) begin
        if (wait_operand[j] == k) count++;
      end
      return count;
    endfunction
    bit delivered;
    longint deliver_cycle;
    int results;
    longint result_cycle;
  endclass

  typedef struct {
    longint take;
    bit [1:0] bank;
    bit [8:0] row;
  } held_return_t;

  typedef struct {
    longint cycle;
    bit [8:0] row;
  } write_record_t;

  class vrf_ref_model;
    longint now;

    // Row contents, and lanes whose content is defined
    row_t rows [PHYS_ROWS];
    lane_mask_t known [PHYS_ROWS];

    // Outstanding producers of each row, oldest first
    vrf_pass producers [PHYS_ROWS][$];
    longint last_result [PHYS_ROWS];

    // Passes taken and not yet delivered, in order
    vrf_pass open [$];
    vrf_pass answered [$];
    int next_pass_id;
    int next_op_id;
    int last_ineligible;

    // Write landing, used to judge stalls and mem_wr_ready
    held_return_t returns [$];
    int alu_bank_taken [8];
    longint alu_cycle_taken [8];
    int held_count [16];
    longint held_cycle [16];
    bit disturbed [];
    write_record_t recent_writes [$];

    // Passes left out of the latency check and figure: those with a later write to a source row
    // (race_exempt, off) and those open while a return to a source row, taken no later than the
    // pass, is held (held_exempt, on, since the row is then pending). A return still on its way
    // to its own landing edge exempts nothing.
    bit race_exempt;
    bit held_exempt;

    // Results
    int errors;
    int error_lines;
    string first_error;
    int passes_delivered;
    int passes_eligible;
    int passes_conflict;
    int passes_pending;
    int passes_racing;
    int max_latency;
    int max_wait_latency;
    int max_racing_latency;
    int results_taken;
    int init_writes;
    int ops_measured;
    int ops_measured_unclean;
    longint measured_first;
    longint measured_last;
    int skip_lanes;

    function new(int max_cycles);
      now = 0;
      foreach (rows[r]) begin
        rows[r] = '0;
        known[r] = '0;
        last_result[r] = -100;
      end
      next_pass_id = 0;
      next_op_id = 0;
      last_ineligible = -1;
      foreach (alu_cycle_taken[i]) begin
        alu_cycle_taken[i] = -100;
        alu_bank_taken[i] = 0;
      end
      foreach (held_cycle[i]) begin
        held_cycle[i] = -100;
        held_count[i] = 0;
      end
      disturbed = new[max_cycles + 64];
      race_exempt = 1'b0;
      held_exempt = 1'b1;
      errors = 0;
      error_lines = 0;
      first_error = "";
      passes_delivered = 0;
      passes_eligible = 0;
      passes_conflict = 0;
      passes_pending = 0;
      passes_racing = 0;
      max_latency = -1;
      max_wait_latency = -1;
      max_racing_latency = -1;
      results_taken = 0;
      init_writes = 0;
      ops_measured = 0;
      ops_measured_unclean = 0;
      measured_first = -1;
      measured_last = -1;
      skip_lanes = 0;
    endfunction

    function void fail(string message);
      string line;
      line = $sformatf("ERROR cycle %0d: %s", now, message);
      if (errors == 0) begin
        first_error = line;
      end
      errors++;
      if (error_lines < 40) begin
        $display("%s", line);
        error_lines++;
      end
    endfunction

    function bit row_busy(bit [8:0] row);
      return producers[row].size() != 0;
    endfunction

    function bit row_recent_result(bit [8:0] row);
      return last_result[row] >= now;
    endfunction

    // Cycles in which passes may be delayed for reasons outside the pass
    function void mark_disturbed(longint from_cycle, longint to_cycle);
      for (longint c = from_cycle; c <= to_cycle; c++) begin
        if (c >= 0 && c < disturbed.size()) begin
          disturbed[c] = 1'b1;
        end
      end
    endfunction

    function bit window_disturbed(longint from_cycle, longint to_cycle);
      for (longint c = from_cycle; c <= to_cycle; c++) begin
        if (c >= 0 && c < disturbed.size() && disturbed[c]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Write taken at this edge; an ALU write and a return of one cycle are given return first
    function bit take_write(bit port, bit wave64, bit half, bit [8:0] name, lane_mask_t mask, row_t data);
      bit [8:0] row;
      bit is_result;
      vrf_pass producer;
      row_t wide;
      write_record_t record;
      row = phys_row(wave64, half, name);
      is_result = 1'b0;
      producer = null;

      if (producers[row].size() != 0) begin
        producer = producers[row][0];
        if (producer.delivered && producer.deliver_cycle < now) begin
          is_result = 1'b1;
          if (port != producer.dst_port) begin
            fail($sformatf("result for row %0d (tag %0h) taken on the %s port, operation named the %s port",
                           row, op_tag(producer.op), port ? "memory" : "ALU", producer.dst_port ? "memory" : "ALU"));
          end
          producer.results++;
          producer.result_cycle = now;
          void'(producers[row].pop_front());
          last_result[row] = now;
          results_taken++;
        end else begin
          fail($sformatf("testbench wrote row %0d while its result was owed to tag %0h, not yet delivered",
                         row, op_tag(producer.op)));
        end
      end
      if (!is_result) begin
        init_writes++;
      end

      wide = expand_mask(mask);
      begin
        row_t merged;
        merged = rows[row];
        merged = (merged & ~wide) | (data & wide);
        rows[row] = merged;
      end
      known[row] = known[row] | mask;

      for (int i = 0; i < open.size(); i++) begin
        note_write(open[i], row, is_result, is_result ? producer.id : -1, mask, wide, data);
      end

      if (port == PORT_MEM) begin
        held_return_t held;
        held.take = now;
        held.bank = row_bank(row);
        held.row = row;
        returns.push_back(held);
      end else begin
        alu_bank_taken[now % 8] = row_bank(row);
        alu_cycle_taken[now % 8] = now;
      end

      record.cycle = now;
      record.row = row;
      recent_writes.push_back(record);
      while (recent_writes.size() > 0 && recent_writes[0].cycle < now - 8) begin
        void'(recent_writes.pop_front());
      end
      return is_result;
    endfunction

    // A write seen by a pass not yet delivered: its own result, or a value it may show or not
    function void note_write(vrf_pass reader, bit [8:0] row, bit is_result, int producer_id, lane_mask_t mask,
                             row_t wide, row_t data);
      for (int k = 0; k < OPERANDS; k++) begin
        if (reader.src_en[k] && reader.src_row[k] == row) begin
          if (is_result && owed(reader, k, producer_id)) begin
            row_t merged;
            merged = reader.value[k];
            merged = (merged & ~wide) | (data & wide);
            reader.value[k] = merged;
            reader.known[k] = reader.known[k] | mask;
          end else if (mask != '0) begin
            reader.alt_operand.push_back(k);
            reader.alt_data.push_back(data);
            reader.alt_mask.push_back(mask);
            reader.racing = 1'b1;
          end
        end
      end
    endfunction

    function bit owed(vrf_pass pass, int k, int producer_id);
      for (int j = 0; j < pass.wait_operand.size(); j++) begin
        if (pass.wait_operand[j] == k && pass.wait_producer[j] == producer_id) begin
          pass.wait_operand.delete(j);
          pass.wait_producer.delete(j);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Operation taken at this edge, after the writes of the same edge
    function int take_op(logic [OP_BITS-1:0] op, bit measured);
      vrf_pass made [$];
      int passes;
      passes = op[OP_WAVE64] ? 2 : 1;
      for (int h = 0; h < passes; h++) begin
        vrf_pass pass;
        pass = new();
        pass.id = next_pass_id++;
        pass.op_id = next_op_id;
        pass.op = op;
        pass.wave64 = op[OP_WAVE64];
        pass.half = h[0];
        pass.src_en = {op[OP_SRC2_EN], op[OP_SRC1_EN], op[OP_SRC0_EN]};
        pass.dst_en = op[OP_DST_EN];
        pass.dst_port = op[OP_DST_PORT];
        pass.dst_row = phys_row(pass.wave64, pass.half, op_dst(op));
        pass.take_cycle = now;
        pass.measured = measured;
        pass.conflict = 1'b0;
        pass.pending = 1'b0;
        pass.racing = 1'b0;
        pass.behind_return = 1'b0;
        pass.delivered = 1'b0;
        pass.results = 0;
        for (int k = 0; k < OPERANDS; k++) begin
          pass.src_row[k] = phys_row(pass.wave64, pass.half, op_src(op, k));
          if (pass.src_en[k]) begin
            pass.value[k] = rows[pass.src_row[k]];
            pass.known[k] = known[pass.src_row[k]];
            for (int j = 0; j < producers[pass.src_row[k]].size(); j++) begin
              pass.wait_operand.push_back(k);
              pass.wait_producer.push_back(producers[pass.src_row[k]][j].id);
            end
            if (row_busy(pass.src_row[k]) || row_recent_result(pass.src_row[k])) begin
              pass.pending = 1'b1;
            end
          end else begin
            pass.value[k] = '0;
            pass.known[k] = '1;
          end
        end
        for (int k = 0; k < OPERANDS; k++) begin
          for (int j = k + 1; j < OPERANDS; j++) begin
            if (pass.src_en[k] && pass.src_en[j] && row_bank(pass.src_row[k]) == row_bank(pass.src_row[j])
                && pass.src_row[k] != pass.src_row[j]) begin
              pass.conflict = 1'b1;
            end
          end
        end
        if (pass.dst_en && (row_busy(pass.dst_row) || row_recent_result(pass.dst_row))) begin
          pass.pending = 1'b1;
        end
        pass.oldest_open = open.size() != 0 ? open[0].id : pass.id;
        open.push_back(pass);
        made.push_back(pass);
      end
      foreach (made[h]) begin
        if (made[h].dst_en) begin
          producers[made[h].dst_row].push_back(made[h]);
        end
      end
      next_op_id++;
      return made[0].id;
    endfunction

    // One pass seen on the south port
    function void deliver(delivery_t seen);
      vrf_pass pass;
      int latency;
      int expected;
      bit eligible;
      if (open.size() == 0) begin
        fail($sformatf("pass delivered with tag %0h while none is outstanding", seen.tag));
        return;
      end
      pass = open.pop_front();
      pass.delivered = 1'b1;
      pass.deliver_cycle = now;
      passes_delivered++;

      if (seen.tag != op_tag(pass.op) || seen.half != pass.half || seen.wave64 != pass.wave64) begin
        fail($sformatf("out of order: delivered tag %0h half %0d wave64 %0d, expected tag %0h half %0d wave64 %0d",
                       seen.tag, seen.half, seen.wave64, op_tag(pass.op), pass.half, pass.wave64));
      end
      if (seen.ctl != pass.op[OP_CTL_LSB +: CTL_BITS]) begin
        fail($sformatf("tag %0h: opnd_ctl %h, expected %h", seen.tag, seen.ctl, pass.op[OP_CTL_LSB +: CTL_BITS]));
      end
      if (seen.dst_valid != pass.dst_en || seen.dst_port != pass.dst_port || seen.dst != op_dst(pass.op)) begin
        fail($sformatf("tag %0h half %0d: destination valid %0d port %0d name %0d, expected %0d %0d %0d",
                       seen.tag, pass.half, seen.dst_valid, seen.dst_port, seen.dst,
                       pass.dst_en, pass.dst_port, op_dst(pass.op)));
      end
      for (int k = 0; k < OPERANDS; k++) begin
        if (pass.src_en[k] && pass.waits_left(k) != 0) begin
          fail($sformatf("tag %0h half %0d: source %0d delivered before the result of row %0d was taken",
                         seen.tag, pass.half, k, pass.src_row[k]));
        end
        check_operand(pass, k, seen.src[k]);
      end

      latency = int'(now - pass.take_cycle);
      eligible = !pass.conflict && !pass.pending && last_ineligible < pass.oldest_open
                 && !window_disturbed(pass.take_cycle - 2, pass.take_cycle + 10)
                 && !(race_exempt && pass.racing) && !(held_exempt && pass.behind_return);
      if (pass.conflict) passes_conflict++;
      if (pass.pending) begin
        passes_pending++;
        if (latency > max_wait_latency) max_wait_latency = latency;
      end
      if (eligible) begin
        expected = pass.half ? LATENCY_HIGH : LATENCY_PASS;
        passes_eligible++;
        if (latency > max_latency) max_latency = latency;
        if (pass.racing || pass.behind_return) begin
          passes_racing++;
          if (latency > max_racing_latency) max_racing_latency = latency;
        end
        if (latency != expected) begin
          string cause;
          cause = "";
          if (pass.behind_return) cause = {cause, " (a memory return to one of its rows was held)"};
          if (pass.racing) cause = {cause, " (a later write to one of its rows)"};
          fail($sformatf("tag %0h half %0d: latency %0d, a pass with no conflict and no pending row is due in cycle %0d%s",
                         seen.tag, pass.half, latency, expected, cause));
        end
      end else begin
        last_ineligible = pass.id;
      end

      if (pass.measured) begin
        if (!eligible) begin
          ops_measured_unclean++;
        end
        if (!pass.half) begin
          ops_measured++;
          if (measured_first < 0) measured_first = now;
          measured_last = now;
        end
      end
      if (pass.dst_en) begin
        answered.push_back(pass);
      end
    endfunction

    function void check_operand(vrf_pass pass, int k, row_t seen);
      int bad;
      bad = 0;
      for (int l = 0; l < LANES; l++) begin
        bit ok;
        logic [31:0] word;
        word = seen[32 * l +: 32];
        if (!pass.known[k][l]) begin
          skip_lanes++;
          continue;
        end
        ok = word == pass.value[k][32 * l +: 32];
        for (int j = 0; j < pass.alt_mask.size(); j++) begin
          if (pass.alt_operand[j] == k && pass.alt_mask[j][l] && word == pass.alt_data[j][32 * l +: 32]) begin
            ok = 1'b1;
          end
        end
        if (!ok) begin
          if (bad == 0) begin
            fail($sformatf("tag %0h half %0d source %0d (row %0d, taken cycle %0d): lane %0d is %h, expected %h",
                           op_tag(pass.op), pass.half, k, pass.src_row[k], pass.take_cycle, l, word,
                           pass.value[k][32 * l +: 32]));
          end
          bad++;
        end
      end
    endfunction

    // A return can land once it is due, when the ALU write landing at this edge is in another
    // bank and no older return to its bank is still waiting
    function bit return_free(int index, int landing_bank);
      if (returns[index].take + 3 > now || int'(returns[index].bank) == landing_bank) begin
        return 1'b0;
      end
      for (int j = 0; j < index; j++) begin
        if (returns[j].bank == returns[index].bank) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Edge bookkeeping after every transfer of the edge
    function void end_cycle();
      int landing_bank;
      int landing;
      int held;
      landing_bank = -1;
      if (alu_cycle_taken[(now - 3) % 8] == now - 3) begin
        landing_bank = alu_bank_taken[(now - 3) % 8];
      end

      // Landing: the oldest return that is due and free. One return lands per edge, so a
      // return due at this edge is held when an older one to another bank lands.
      landing = -1;
      for (int i = 0; i < returns.size() && landing < 0; i++) begin
        if (return_free(i, landing_bank)) landing = i;
      end
      if (landing >= 0) begin
        returns.delete(landing);
      end

      // Held returns, and the open passes that meet them
      held = 0;
      foreach (returns[i]) begin
        if (returns[i].take + 3 <= now) begin
          held++;
          if (now - (returns[i].take + 3) >= 10) begin
            mark_disturbed(now, now);
          end
          foreach (open[p]) begin
            for (int k = 0; k < OPERANDS; k++) begin
              if (open[p].src_en[k] && open[p].src_row[k] == returns[i].row && open[p].take_cycle >= returns[i].take) begin
                open[p].behind_return = 1'b1;
              end
            end
          end
        end
      end
      held_count[now % 16] = held;
      held_cycle[now % 16] = now;
      answered_prune();
    endfunction

    function void answered_prune();
      while (answered.size() != 0 && answered[0].results != 0) begin
        void'(answered.pop_front());
      end
    endfunction

    // Largest count of held returns over a window of recent cycles
    function int held_max(longint from_cycle, longint to_cycle);
      int most;
      most = 0;
      for (longint c = from_cycle; c <= to_cycle; c++) begin
        if (held_cycle[c % 16] == c && held_count[c % 16] > most) begin
          most = held_count[c % 16];
        end
      end
      return most;
    endfunction

    function bit returns_empty();
      return returns.size() == 0;
    endfunction

    function bit idle();
      return open.size() == 0 && returns.size() == 0 && owed_results() == 0;
    endfunction

    function int owed_results();
      int count;
      count = 0;
      foreach (producers[r]) begin
        count += producers[r].size();
      end
      return count;
    endfunction

    // Core reset: passes, results and held returns are gone, rows with a write in flight are undefined
    function void core_reset();
      foreach (returns[i]) begin
        known[returns[i].row] = '0;
      end
      foreach (recent_writes[i]) begin
        if (recent_writes[i].cycle >= now - 4) begin
          known[recent_writes[i].row] = '0;
        end
      end
      returns.delete();
      recent_writes.delete();
      open.delete();
      answered.delete();
      foreach (producers[r]) begin
        producers[r].delete();
      end
      foreach (alu_cycle_taken[i]) begin
        alu_cycle_taken[i] = -100;
      end
      last_ineligible = next_pass_id - 1;
    endfunction

    // End of a BIST run: every row is undefined and nothing is owed
    function void bist_done();
      if (open.size() != 0 || owed_results() != 0) begin
        fail($sformatf("BIST ended with %0d passes undelivered and %0d results owed", open.size(), owed_results()));
      end
      foreach (known[r]) begin
        known[r] = '0;
      end
      returns.delete();
      open.delete();
      foreach (producers[r]) begin
        producers[r].delete();
      end
      last_ineligible = next_pass_id - 1;
    endfunction

    // Delivered destinations still without their result
    function int unanswered();
      answered_prune();
      return answered.size();
    endfunction

    function void forget_answers();
      answered.delete();
    endfunction

    // Operations per thousand cycles over the measured window
    function int rate_per_kcycle();
      if (ops_measured < 2 || measured_last <= measured_first) begin
        return 0;
      end
      return int'((longint'(ops_measured - 1) * 1000) / (measured_last - measured_first));
    endfunction
  endclass

endpackage
