// Drivers, monitors, scoreboard and runs of the Embroidery-RMR testbench
package rmr_bench_pkg;
  import rmr_tb_pkg::*;

  localparam int MODEL_WORDS = 16384;
  logic [319:0] model_words [MODEL_WORDS];

  class rmr_bench;
    localparam int PARSER_AT_ONCE = 0;
    localparam int PARSER_HOLD = 1;
    localparam int PARSER_RANDOM = 2;
    localparam int PARSER_RETURN_IN_RESET = 3;

    // The internal clk reset rises at the third clk edge after rst_n falls, or
    // at the fourth if the synchronizer's first stage resolves late.
    localparam int CLK_RESET_EDGE = 4;

    virtual rmr_ports ports;
    real clk_period = 0.8889;
    real pclk_period = 10.04;
    bit trace = 0;

    // test state
    string test_name = "";
    int run_seed = 1;
    int error_count = 0;
    longint cycle = 0;
    int low_edges = 0;
    int high_edges = 0;
    int early_ready = 0;
    int early_ready_edge = 0;
    int early_release = 0;
    logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
    logic [27:0] next_handle = 28'h0100000;

    rmr_tables tables;
    rmr_tables alt_tables;
    bit alt_enable = 0;
    bit alt_per_replica = 0;

    // scoreboard
    rmr_expected pending [SLICES][$];
    int cursor [SLICES];
    int expected_parity [SLICES];
    int expected_walk [SLICES];
    int replica_count [SLICES];
    int release_count [SLICES];
    logic [3:0] released_lanes [logic [27:0]];
    longint release_cycle [logic [27:0]];
    longint last_accept_cycle = 0;
    int accepted_count = 0;

    // queue manager
    packet_t qm_queue [$];
    int qm_gaps [$];
    bit qm_hold_in_reset = 0;
    bit qm_offered = 0;
    realtime stale_from = 0.0;
    bit qm_stop = 0;

    // parsers
    int parser_mode [SLICES];
    int parser_percent [SLICES];
    int parser_held [SLICES];
    bit parser_own_reset [SLICES];
    bit parser_reset [SLICES];

    // measurements
    bit rate_active = 0;
    longint rate_first [SLICES];
    longint rate_last [SLICES];
    int rate_count [SLICES];
    longint probe_first [SLICES];

    // model case
    bit model_active = 0;
    replica_t model_replicas [SLICES][$];
    logic [27:0] model_releases [SLICES][$];

    // APB shadow of the ports.pclk-side registers
    bit apb_busy = 0;
    logic [31:0] shadow_addr = '0;
    logic [31:0] shadow_wdata0 = '0;
    logic [31:0] shadow_wdata1 = '0;
    int apb_last_wait = 0;
    realtime apb_end_time = -1.0;

    function void fail(string text);
      error_count++;
      $error("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // random numbers of the bench's own, so a seed repeats a run on any simulator
    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function void reseed(int seed);
      random_state = 64'h2545_F491_4F6C_DD1D ^ {32'(seed), 32'(seed) * 32'h9E37_79B9};
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * (real'(random32()) / 4294967296.0);
    endfunction

    function logic [239:0] random_header();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random32();
      return value[239:0];
    endfunction

    // ---------------------------------------------------------------------------
    // Scoreboard

    function void accept_packet(logic [63:0] desc, logic [239:0] hdr);
      replica_t words [$];
      replica_t other [$];
      replica_t none [$];
      int parity_errors;
      int walk_errors;
      int other_parity;
      int other_walk;
      rmr_expected entry;
      accepted_count++;
      last_accept_cycle = cycle;
      if (trace)
        $display("cycle %0d: accepted %h desc %h", cycle, desc[27:0], desc);
      for (int p = 0; p < SLICES; p++) begin
        if (desc[60 + p]) begin
          entry = new(desc, p, cycle);
          tables.expect_pipe(p, desc, hdr, words, parity_errors, walk_errors);
          if (alt_enable) begin
            alt_tables.expect_pipe(p, desc, hdr, other, other_parity, other_walk);
            if (alt_per_replica) begin
              if (other.size() != words.size())
                fail("bench: a range or override change altered the replica count");
              entry.add(words, other);
            end else begin
              entry.add(words, none);
              entry.add(other, none);
            end
          end else begin
            entry.add(words, none);
          end
          pending[p].push_back(entry);
          expected_parity[p] = (expected_parity[p] + parity_errors > COUNTER_MAX) ?
                               COUNTER_MAX : expected_parity[p] + parity_errors;
          expected_walk[p] = (expected_walk[p] + walk_errors > COUNTER_MAX) ?
                             COUNTER_MAX : expected_walk[p] + walk_errors;
        end
      end
      if (tables.unknown_uses != 0 || (alt_enable && alt_tables.unknown_uses != 0)) begin
        fail($sformatf("bench: packet %h uses a table entry that was never written", desc[27:0]));
        tables.unknown_uses = 0;
        alt_tables.unknown_uses = 0;
      end
    endfunction

    function void drop_finished(int p);
      while (pending[p].size() > 0 && pending[p][0].released) begin
        void'(pending[p].pop_front());
        if (cursor[p] > 0)
          cursor[p]--;
      end
    endfunction

    function void check_replica(int p, replica_t word);
      logic [27:0] seen_handle;
      rmr_expected entry;
      seen_handle = word[267:240];
      if (trace)
        $display("cycle %0d: pipe %0d replica %s", cycle, p, replica_text(word));
      while (cursor[p] < pending[p].size() && pending[p][cursor[p]].handle != seen_handle) begin
        entry = pending[p][cursor[p]];
        if (!entry.complete()) begin
          fail($sformatf("pipe %0d: replica of packet %h came while packet %h still owes %s; seen %s",
                         p, seen_handle, entry.handle, entry.next_text(), replica_text(word)));
          return;
        end
        cursor[p]++;
      end
      if (cursor[p] >= pending[p].size()) begin
        fail($sformatf("pipe %0d: replica that no packet owes: %s", p, replica_text(word)));
        return;
      end
      entry = pending[p][cursor[p]];
      if (entry.released) begin
        fail($sformatf("pipe %0d: replica of packet %h after its release: %s", p, seen_handle,
                       replica_text(word)));
        return;
      end
      if (!entry.accepts(word))
        fail($sformatf("pipe %0d: replica %0d of packet %h\n  expected %s\n  seen     %s", p,
                       entry.position, seen_handle, entry.next_text(), replica_text(word)));
    endfunction

    function void check_release(int p, logic [27:0] seen_handle);
      int found;
      rmr_expected entry;
      found = -1;
      if (trace)
        $display("cycle %0d: lane %0d release %h", cycle, p, seen_handle);
      for (int i = 0; i < pending[p].size(); i++) begin
        if (pending[p][i].handle == seen_handle && !pending[p][i].released) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("lane %0d released handle %h, which it does not owe", p, seen_handle));
        return;
      end
      entry = pending[p][found];
      if (!entry.complete())
        fail($sformatf("lane %0d released packet %h before its replicas left (next %s)", p, seen_handle,
                       entry.next_text()));
      entry.released = 1;
      if (released_lanes.exists(seen_handle))
        released_lanes[seen_handle] = released_lanes[seen_handle] | (4'b1 << p);
      else
        released_lanes[seen_handle] = 4'b1 << p;
      release_cycle[seen_handle] = cycle;
    endfunction

    function void model_replica(int p, replica_t word);
      if (model_replicas[p].size() == 0) begin
        fail($sformatf("pipe %0d: replica beyond the model case's list: %s", p, replica_text(word)));
        return;
      end
      if (model_replicas[p][0] != word)
        fail($sformatf("pipe %0d: model case replica\n  expected %s\n  seen     %s", p,
                       replica_text(model_replicas[p][0]), replica_text(word)));
      void'(model_replicas[p].pop_front());
    endfunction

    function void model_release(int p, logic [27:0] handle);
      for (int i = 0; i < model_releases[p].size(); i++) begin
        if (model_releases[p][i] == handle) begin
          model_releases[p].delete(i);
          return;
        end
      end
      fail($sformatf("lane %0d: release of %h is not in the model case", p, handle));
    endfunction

    function bit drained();
      if (qm_queue.size() != 0 || qm_offered)
        return 0;
      for (int p = 0; p < SLICES; p++)
        foreach (pending[p][i])
          if (!pending[p][i].released)
            return 0;
      return 1;
    endfunction

    function string outstanding_text();
      string text;
      int listed;
      text = $sformatf("%0d packets not yet sent", qm_queue.size() + int'(qm_offered));
      listed = 0;
      for (int p = 0; p < SLICES; p++)
        foreach (pending[p][i])
          if (!pending[p][i].released && listed < 6) begin
            text = {text, $sformatf("; pipe %0d packet %h has %0d replicas and no release",
                                    p, pending[p][i].handle, pending[p][i].position)};
            listed++;
          end
      return text;
    endfunction

    function void flush_traffic();
      for (int p = 0; p < SLICES; p++) begin
        pending[p].delete();
        cursor[p] = 0;
        expected_parity[p] = 0;
        expected_walk[p] = 0;
        tables.live[p] = '0;
        alt_tables.live[p] = '0;
      end
      if (!qm_hold_in_reset) begin
        qm_queue.delete();
        qm_gaps.delete();
        ports.qm_valid = 1'b0;
        qm_offered = 0;
      end
    endfunction

    task watch_clk_reset();
      forever begin
        @(negedge ports.rst_n);
        reset_count++;
        flush_traffic();
      end
    endtask

    task watch_apb_reset();
      forever begin
        @(negedge ports.presetn);
        reset_count++;
        shadow_addr = '0;
        shadow_wdata0 = '0;
        shadow_wdata1 = '0;
      end
    endtask

    // ---------------------------------------------------------------------------
    // Port behaviour at every ports.clk edge

    task edge_step();
      logic [3:0] credit_next;
      bit in_reset;
      bit give;
      packet_t packet;

      cycle++;
      if (ports.rst_n) begin
        high_edges++;
        low_edges = 0;
      end else begin
        low_edges++;
        high_edges = 0;
      end

      // reset at the ports
      // A sample at edge k shows what edge k - 1 drove. qm_ready and the
      // release lanes go low at the edge where the internal reset rises, the
      // replica links one edge later.
      if (!ports.rst_n && low_edges > CLK_RESET_EDGE) begin
        if (ports.qm_ready)
          fail($sformatf("qm_ready is high at clk edge %0d of rst_n, in the internal reset",
                         low_edges));
        if (ports.rel_valid != 0)
          fail($sformatf("release valid %b at clk edge %0d of rst_n, in the internal reset",
                         ports.rel_valid, low_edges));
      end
      if (!ports.rst_n && low_edges <= CLK_RESET_EDGE) begin
        if (ports.qm_ready) begin
          early_ready++;
          if (low_edges > early_ready_edge)
            early_ready_edge = low_edges;
        end
        if (ports.rel_valid != 0)
          early_release++;
      end
      if (!ports.rst_n && low_edges > CLK_RESET_EDGE + 1 && ports.rep_valid != 0)
        fail($sformatf("replica valid %b at clk edge %0d of rst_n, in the internal reset",
                       ports.rep_valid, low_edges));
      if (ports.rst_n && high_edges == 7 && !ports.qm_ready)
        fail("qm_ready did not rise by the sixth clk edge after rst_n rose");
      if (ports.rst_n && high_edges < 15 && ports.rep_valid != 0)
        fail($sformatf("replica valid %b at clk edge %0d after rst_n rose, before the 15th",
                       ports.rep_valid, high_edges));

      // queue manager
      if (ports.qm_valid && ports.qm_ready && ports.rst_n)
        accept_packet(ports.qm_desc, ports.qm_hdr);
      if (!ports.qm_valid || ports.qm_ready) begin
        if (qm_queue.size() > 0 && !qm_stop && (ports.rst_n || qm_hold_in_reset)) begin
          if (qm_gaps[0] > 0) begin
            qm_gaps[0]--;
            ports.qm_valid <= 1'b0;
            qm_offered = 0;
          end else begin
            packet = qm_queue.pop_front();
            void'(qm_gaps.pop_front());
            ports.qm_valid <= 1'b1;
            qm_offered = 1;
            ports.qm_desc <= packet.desc;
            ports.qm_hdr <= packet.hdr;
          end
        end else begin
          ports.qm_valid <= 1'b0;
          qm_offered = 0;
        end
      end

      // replicas and releases
      for (int p = 0; p < SLICES; p++) begin
        if (ports.rep_valid[p] && ports.rst_n) begin
          replica_count[p]++;
          if (rate_active) begin
            if (rate_count[p] == 0)
              rate_first[p] = cycle;
            rate_last[p] = cycle;
            rate_count[p]++;
          end
          if (probe_first[p] < 0)
            probe_first[p] = cycle;
          if (model_active)
            model_replica(p, ports.rep_data[p]);
          check_replica(p, ports.rep_data[p]);
        end
      end
      for (int p = 0; p < SLICES; p++) begin
        if (ports.rel_valid[p] && ports.rst_n) begin
          release_count[p]++;
          if (model_active)
            model_release(p, ports.rel_handle[28 * p +: 28]);
          check_release(p, ports.rel_handle[28 * p +: 28]);
        end
        drop_finished(p);
      end

      // parsers
      for (int p = 0; p < SLICES; p++) begin
        in_reset = parser_own_reset[p] ? parser_reset[p] : !ports.rst_n;
        credit_next[p] = 1'b0;
        if (in_reset) begin
          parser_held[p] = 0;
        end else begin
          if (ports.rep_valid[p]) begin
            if (parser_held[p] >= PARSER_DEPTH)
              fail($sformatf("pipe %0d: replica sent with no credit left", p));
            parser_held[p]++;
          end
          case (parser_mode[p])
            PARSER_AT_ONCE:         give = 1;
            PARSER_HOLD:            give = 0;
            PARSER_RANDOM:          give = random_range(0, 99) < parser_percent[p];
            PARSER_RETURN_IN_RESET: give = $realtime >= stale_from &&
                                            (!ports.rst_n && low_edges > CLK_RESET_EDGE ||
                                             ports.rst_n && high_edges <= 1);
            default:                give = 0;
          endcase
          if (give && parser_held[p] > 0) begin
            credit_next[p] = 1'b1;
            parser_held[p]--;
          end
        end
      end
      ports.rep_credit <= credit_next;
    endtask

    // ---------------------------------------------------------------------------
    // Traffic helpers

    function packet_t make_packet(logic [7:0] group, logic [3:0] pipes,
                                            logic [5:0] ingress = '0, logic prune = 0,
                                            logic xid_en = 0, logic [15:0] xid = '0);
      packet_t packet;
      packet.desc = descriptor(next_handle, pipes, group, ingress, prune, xid_en, xid);
      packet.hdr = random_header();
      next_handle++;
      return packet;
    endfunction

    function void send(packet_t packet, int gap = 0);
      qm_queue.push_back(packet);
      qm_gaps.push_back(gap);
    endfunction

    function void set_parsers(int mode, int percent = 100);
      for (int p = 0; p < SLICES; p++) begin
        parser_mode[p] = mode;
        parser_percent[p] = percent;
      end
    endfunction

    function void rate_reset();
      for (int p = 0; p < SLICES; p++) begin
        rate_first[p] = 0;
        rate_last[p] = 0;
        rate_count[p] = 0;
      end
    endfunction

    function int rate_permille(int p);
      if (rate_count[p] == 0)
        return 0;
      return int'((64'(rate_count[p]) * 1000) / 64'(rate_last[p] - rate_first[p] + 1));
    endfunction

    function void probe_reset();
      for (int p = 0; p < SLICES; p++)
        probe_first[p] = -1;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge ports.clk);
    endtask

    task wait_drain(int limit = 40000);
      int waited;
      waited = 0;
      while (!drained() && waited < limit) begin
        @(posedge ports.clk);
        waited++;
      end
      if (!drained())
        fail($sformatf("traffic did not drain in %0d cycles: %s", limit, outstanding_text()));
      @(posedge ports.clk);
    endtask

    function bit all_released(logic [27:0] handles [$], logic [3:0] lanes);
      foreach (handles[i]) begin
        if (!released_lanes.exists(handles[i]))
          return 0;
        if ((released_lanes[handles[i]] & lanes) != lanes)
          return 0;
      end
      return 1;
    endfunction

    // ---------------------------------------------------------------------------
    // APB master

    // A slice table command may take 9 clk cycles more than the fastest one
    // (tbl_done at most 13 cycles after tbl_valid for a group head command that
    // waits for the input buffer, 4 otherwise). The acknowledge reaches APB at a
    // pclk edge, so one pclk period (12 clk cycles, rounded up) is added.
    localparam int TABLE_WAIT_BOUND = 9 + 12;
    int reset_count = 0;
    int table_fastest = -1;
    int table_slowest = 0;
    int table_timed = 0;

    // every slice table command that ends OKAY with no reset during it
    function void time_table_command(int cycles);
      table_timed++;
      if (table_fastest < 0 || cycles < table_fastest)
        table_fastest = cycles;
      if (cycles - table_fastest > table_slowest)
        table_slowest = cycles - table_fastest;
      if (cycles - table_fastest > TABLE_WAIT_BOUND)
        fail($sformatf("table command on slice %0d table %0d took %0d clk cycles at APB, %0d over the fastest, bound %0d",
                       shadow_addr[13:12], shadow_addr[11:9], cycles, cycles - table_fastest,
                       TABLE_WAIT_BOUND));
    endfunction

    task apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                                output logic [31:0] rdata, output int result, input bit at_once = 0);
      int waited;
      longint start_cycle;
      int start_resets;
      rdata = '0;
      result = APB_ABANDONED;
      while (apb_busy)
        @(posedge ports.pclk);
      apb_busy = 1;
      // a transfer that follows one ending at this edge starts its setup phase at once
      if (!at_once && $realtime != apb_end_time)
        @(posedge ports.pclk);
      if (!ports.presetn && !at_once) begin
        apb_busy = 0;
        return;
      end
      start_cycle = cycle;
      start_resets = reset_count;
      ports.apb_psel <= 1'b1;
      ports.apb_penable <= 1'b0;
      ports.apb_pwrite <= write;
      ports.apb_paddr <= address;
      ports.apb_pwdata <= wdata;
      @(posedge ports.pclk or negedge ports.presetn);
      if (!ports.presetn) begin
        ports.apb_psel = 1'b0;
        ports.apb_penable = 1'b0;
        apb_busy = 0;
        return;
      end
      ports.apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge ports.pclk or negedge ports.presetn);
        if (!ports.presetn) begin
          ports.apb_psel = 1'b0;
          ports.apb_penable = 1'b0;
          apb_busy = 0;
          return;
        end
        if (ports.apb_pready)
          break;
        waited++;
        if (waited > 300) begin
          fail($sformatf("APB access to %h had no pready in 300 pclk cycles", address));
          ports.apb_psel <= 1'b0;
          ports.apb_penable <= 1'b0;
          apb_busy = 0;
          return;
        end
      end
      apb_last_wait = waited;
      apb_end_time = $realtime;
      rdata = ports.apb_prdata;
      result = ports.apb_pslverr ? APB_ERROR : APB_OKAY;
      ports.apb_psel <= 1'b0;
      ports.apb_penable <= 1'b0;
      if (write && result == APB_OKAY && (address & 12'hFFC) == REG_TBL_CMD &&
          shadow_addr[11:9] < TABLE_CONTROL && reset_count == start_resets)
        time_table_command(int'(cycle - start_cycle));
      if (write && result == APB_OKAY) begin
        case (address & 12'hFFC)
          REG_TBL_ADDR:   shadow_addr = wdata;
          REG_TBL_WDATA0: shadow_wdata0 = wdata;
          REG_TBL_WDATA1: shadow_wdata1 = wdata;
          default: ;
        endcase
      end
      apb_busy = 0;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data, int expected = APB_OKAY);
      logic [31:0] unused;
      int result;
      apb_transfer(1, address, data, unused, result);
      if (result != expected)
        fail($sformatf("APB write of %h to %h ended with %0d, expected %0d", data, address, result,
                       expected));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data,
                            input int expected = APB_OKAY);
      int result;
      apb_transfer(0, address, 32'h0, data, result);
      if (result != expected)
        fail($sformatf("APB read of %h ended with %0d, expected %0d", address, result, expected));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value,
                       mask));
    endtask

    function logic [31:0] table_address(int slice, int table_number, int index);
      return {18'h0, 2'(slice), 3'(table_number), 9'(index)};
    endfunction

    task load_command(int slice, int table_number, int index, logic [63:0] data,
                                bit write);
      logic [31:0] address;
      address = table_address(slice, table_number, index);
      if (shadow_addr != address)
        reg_write(REG_TBL_ADDR, address);
      if (write && shadow_wdata0 != data[31:0])
        reg_write(REG_TBL_WDATA0, data[31:0]);
      if (write && shadow_wdata1 != data[63:32])
        reg_write(REG_TBL_WDATA1, data[63:32]);
    endtask

    function void apply_write(int slice, int table_number, int index, logic [63:0] data);
      if (table_number < TABLE_CONTROL) begin
        tables.store(slice, table_number, index, data);
      end else if (index == CONTROL_LIVE) begin
        tables.live[slice] = data[15:0];
        alt_tables.live[slice] = data[15:0];
      end else if (index == CONTROL_ERRORS) begin
        expected_parity[slice] = 0;
        expected_walk[slice] = 0;
      end
    endfunction

    task table_write(int slice, int table_number, int index, logic [63:0] data,
                               output int result);
      logic [31:0] unused;
      load_command(slice, table_number, index, data, 1);
      apb_transfer(1, REG_TBL_CMD, 32'h1, unused, result);
      if (result == APB_OKAY)
        apply_write(slice, table_number, index, data);
    endtask

    task write_entry(int slice, int table_number, int index, logic [63:0] data);
      int result;
      table_write(slice, table_number, index, data, result);
      if (result != APB_OKAY)
        fail($sformatf("table write slice %0d table %0d index %0d ended with %0d", slice,
                       table_number, index, result));
    endtask

    task write_all(int table_number, int index, logic [63:0] data);
      for (int s = 0; s < SLICES; s++)
        write_entry(s, table_number, index, data);
    endtask

    task table_read(int slice, int table_number, int index, output logic [63:0] data,
                              output int result);
      logic [31:0] unused;
      logic [31:0] low;
      logic [31:0] high;
      data = '0;
      load_command(slice, table_number, index, '0, 0);
      apb_transfer(1, REG_TBL_CMD, 32'h0, unused, result);
      if (result == APB_OKAY) begin
        reg_read(REG_TBL_RDATA0, low);
        reg_read(REG_TBL_RDATA1, high);
        data = {high, low};
      end
    endtask

    task read_entry(int slice, int table_number, int index, output logic [63:0] data);
      int result;
      table_read(slice, table_number, index, data, result);
      if (result != APB_OKAY)
        fail($sformatf("table read slice %0d table %0d index %0d ended with %0d", slice,
                       table_number, index, result));
    endtask

    // No reset clears a table, so only written entries have a value to compare.
    function void require_written(int slice, int table_number, int index);
      if (table_number < TABLE_CONTROL && !tables.known(slice, table_number, index))
        fail($sformatf("bench: slice %0d table %0d entry %0d is checked but was never written",
                       slice, table_number, index));
    endfunction

    task check_entry(int slice, int table_number, int index);
      logic [63:0] data;
      require_written(slice, table_number, index);
      read_entry(slice, table_number, index, data);
      if (data != tables.read_value(slice, table_number, index))
        fail($sformatf("slice %0d table %0d entry %0d reads %h, expected %h", slice, table_number,
                       index, data, tables.read_value(slice, table_number, index)));
    endtask

    task set_live(int slice, logic [15:0] mask);
      write_entry(slice, TABLE_CONTROL, CONTROL_LIVE, {48'h0, mask});
    endtask

    task check_error_counters();
      logic [63:0] data;
      for (int s = 0; s < SLICES; s++) begin
        read_entry(s, TABLE_CONTROL, CONTROL_ERRORS, data);
        if (data[31:0] != {16'(expected_walk[s]), 16'(expected_parity[s])})
          fail($sformatf("slice %0d ERRORS reads %h, expected walk %0d parity %0d", s, data[31:0],
                         expected_walk[s], expected_parity[s]));
      end
    endtask

    task read_fence(output bit active, output bit done);
      logic [63:0] data;
      read_entry(0, TABLE_CONTROL, CONTROL_FENCE, data);
      active = data[0];
      done = data[1];
    endtask

    task wait_status_clear();
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
      end while (status[0] && tries < 40);
      if (status[0])
        fail("STATUS[0] stayed set after rst_n rose");
    endtask

    // ---------------------------------------------------------------------------
    // Table contents

    int node_next = 1;

    // pointers alternate between the banks and skip node 0, which is kept as a sentinel
    function logic [8:0] allocate_node();
      logic [8:0] pointer;
      pointer = {node_next[0], 8'(node_next >> 1)};
      node_next++;
      return pointer;
    endfunction

    function logic [63:0] random_override();
      logic [47:0] values;
      logic [5:0] mask;
      logic [4:0] offset;
      values = {random32(), random32()};
      mask = 6'(random32());
      if (random_range(0, 7) == 0)
        mask = '0;
      offset = (random_range(0, 3) == 0) ? 5'(random_range(25, 31)) : 5'(random_range(0, 24));
      return override_entry(values, mask, offset, 4'(random32()));
    endfunction

    function logic [15:0] spread_ports(int count, int start);
      logic [15:0] ports;
      ports = '0;
      for (int i = 0; i < count; i++)
        ports[(start + 5 * i) % 16] = 1'b1;
      return ports;
    endfunction

    task setup_sentinels();
      write_all(TABLE_NODE, 0, node_entry(16'h0FAB, 16'h0000, 9'h000, 1'b1, 21'h15A5A5));
      write_all(TABLE_HEAD, 0, head_entry(1'b0, 9'h000, 21'h0A5A5A));
    endtask

    // IDs 0x0100 to 0x7FFF take class 1, the rest class 2
    function logic [63:0] standard_range(int index);
      if (index == 0)
        return {43'h0, range_entry(1'b1, 16'h0100, 4'd1)};
      if (index == 1)
        return {43'h0, range_entry(1'b1, 16'h8000, 4'd2)};
      return {43'h0, range_entry(1'b0, 16'(random32()), 4'(random32()))};
    endfunction

    task setup_ranges();
      for (int i = 0; i < 16; i++)
        write_all(TABLE_RANGE, i, standard_range(i));
    endtask

    task setup_overrides(int class_number);
      for (int port = 0; port < PORTS; port++)
        for (int s = 0; s < SLICES; s++)
          write_entry(s, TABLE_OVERRIDE, {class_number[3:0], port[3:0]}, random_override());
    endtask

    // one list in every slice; returns the node pointers
    task build_list(int group, logic [15:0] ports [$], logic [15:0] ids [$],
                              output logic [8:0] pointers [$]);
      pointers.delete();
      foreach (ports[i])
        pointers.push_back(allocate_node());
      foreach (ports[i])
        write_all(TABLE_NODE, pointers[i],
                  node_entry(ids[i], ports[i], (i + 1 < ports.size()) ? pointers[i + 1] : 9'h000,
                             i + 1 == ports.size(), 21'(random32())));
      write_all(TABLE_HEAD, group, head_entry(1'b1, pointers[0], 21'(random32())));
    endtask

    // groups 1-8: one node of that many ports; 10-16: two nodes; 18-24: one port per node
    task setup_groups(bit pairs, bit chains);
      logic [15:0] ports [$];
      logic [15:0] ids [$];
      logic [8:0] pointers [$];
      logic [15:0] both;
      for (int count = 1; count <= 8; count++) begin
        ports = '{spread_ports(count, count)};
        ids = '{16'h0200 + 16'(count)};
        build_list(count, ports, ids, pointers);
      end
      if (pairs) begin
        for (int count = 2; count <= 8; count++) begin
          both = spread_ports(count, 3 * count);
          ports.delete();
          ports.push_back('0);
          ports.push_back('0);
          for (int port = 0, taken = 0; port < PORTS; port++) begin
            if (both[port]) begin
              ports[taken < count / 2 ? 0 : 1][port] = 1'b1;
              taken++;
            end
          end
          ids = '{16'h0300 + 16'(count), 16'h0380 + 16'(count)};
          build_list(8 + count, ports, ids, pointers);
        end
      end
      if (chains) begin
        for (int count = 2; count <= 8; count++) begin
          ports.delete();
          ids.delete();
          for (int k = 0; k < count; k++) begin
            ports.push_back(16'h1 << ((count + 5 * k) % 16));
            ids.push_back(16'h0400 + 16'(16 * count + k));
          end
          build_list(16 + count, ports, ids, pointers);
        end
      end
    endtask

    task setup_standard(bit pairs, bit chains);
      setup_sentinels();
      setup_ranges();
      setup_overrides(1);
      setup_groups(pairs, chains);
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'hFFFF);
    endtask

    task check_sentinels();
      check_entry(0, TABLE_NODE, 0);
      check_entry(0, TABLE_HEAD, 0);
      check_entry(3, TABLE_NODE, 0);
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    real reset_minimum;
    real apb_reset_minimum;

    task clk_reset(real length);
      ports.rst_n = 1'b0;
      #(length);
      ports.rst_n = 1'b1;
    endtask

    task apb_reset(real length);
      ports.presetn = 1'b0;
      #(length);
      ports.presetn = 1'b1;
    endtask

    task restore_live();
      int result;
      int tries;
      for (int s = 0; s < SLICES; s++) begin
        tries = 0;
        do begin
          table_write(s, TABLE_CONTROL, CONTROL_LIVE, 64'hFFFF, result);
          tries++;
        end while (result != APB_OKAY && tries < 20);
        if (result != APB_OKAY)
          fail("live mask write kept failing after rst_n rose");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Run: sustained workload with equal counts, the throughput and latency figures

    task test_workload();
      int latency;
      int lowest;
      int count;
      realtime traffic_start;
      realtime traffic_end;
      setup_standard(1, 0);
      set_parsers(PARSER_AT_ONCE);

      // one packet into an idle block
      wait_cycles(20);
      probe_reset();
      send(make_packet(8'd3, 4'hF));
      wait_drain();
      latency = 0;
      for (int p = 0; p < SLICES; p++) begin
        if (probe_first[p] < 0)
          fail($sformatf("pipe %0d sent no replica of the latency packet", p));
        else if (int'(probe_first[p] - last_accept_cycle) > latency)
          latency = int'(probe_first[p] - last_accept_cycle);
      end

      // sustained traffic, whose window the power run can take from the figures below
      traffic_start = $realtime;
      rate_reset();
      rate_active = 1;
      for (int i = 0; i < 800; i++) begin
        count = random_range(2, 8);
        send(make_packet(8'(random_range(0, 1) ? count : 8 + count), 4'hF, 6'(random32()), 0,
                         1'(random32()), 16'hFFFF));
      end
      wait_drain();
      rate_active = 0;
      traffic_end = $realtime;
      lowest = 1000000;
      for (int p = 0; p < SLICES; p++) begin
        $display("pipe %0d: %0d replicas in cycles %0d to %0d, %0d per mille", p, rate_count[p],
                 rate_first[p], rate_last[p], rate_permille(p));
        if (rate_permille(p) < lowest)
          lowest = rate_permille(p);
      end
      check_error_counters();
      $display("FIGURE replica_rate_permille %0d", lowest);
      $display("FIGURE first_replica_cycles %0d", latency);
      $display("FIGURE workload_start_ns %0d", $rtoi(traffic_start));
      $display("FIGURE workload_end_ns %0d", $rtoi(traffic_end));
    endtask

    // ---------------------------------------------------------------------------
    // Run: the reference model's case file


    task test_model();
      int index;
      int kind;
      bit ended;
      int tables_written;
      int packets;
      for (int i = 0; i < MODEL_WORDS; i++)
        model_words[i] = {4'hF, 316'h0};
      $readmemh("tests/cases/model_traffic.hex", model_words);
      if (model_words[0][319:316] == 4'hF) begin
        fail("tests/cases/model_traffic.hex is missing or empty");
        return;
      end
      set_parsers(PARSER_AT_ONCE);
      ended = 0;
      tables_written = 0;
      packets = 0;
      for (index = 0; index < MODEL_WORDS && !ended; index++) begin
        kind = int'(model_words[index][319:316]);
        case (kind)
          0: ended = 1;
          1: begin
            write_entry(int'(model_words[index][315:314]), int'(model_words[index][313:311]),
                        int'(model_words[index][310:302]), model_words[index][63:0]);
            tables_written++;
          end
          2: begin
            send({model_words[index][303:240], model_words[index][239:0]});
            packets++;
          end
          3: model_replicas[model_words[index][315:314]].push_back(model_words[index][303:0]);
          4: model_releases[model_words[index][315:314]].push_back(model_words[index][27:0]);
          default: begin
            fail($sformatf("model case word %0d has kind %0d", index, kind));
            ended = 1;
          end
        endcase
        // packets are queued only after every table write, as the file orders them
        if (kind == 2)
          model_active = 1;
      end
      if (!ended)
        fail("model case has no end word");
      $display("model case: %0d table writes, %0d packets", tables_written, packets);
      wait_drain();
      wait_cycles(50);
      for (int p = 0; p < SLICES; p++) begin
        if (model_replicas[p].size() != 0)
          fail($sformatf("pipe %0d: %0d replicas of the model case never came, next %s", p,
                         model_replicas[p].size(), replica_text(model_replicas[p][0])));
        if (model_releases[p].size() != 0)
          fail($sformatf("lane %0d: %0d releases of the model case never came, next %h", p,
                         model_releases[p].size(), model_releases[p][0]));
      end
      check_error_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Run: random traffic with random stalls and live masks

    task test_random();
      logic [15:0] ports [$];
      logic [15:0] ids [$];
      logic [8:0] pointers [$];
      logic [15:0] id_pool [8];
      logic [15:0] slice_ports;
      int length;
      int group;
      logic [3:0] pipes;
      id_pool = '{16'h0050, 16'h0100, 16'h0777, 16'h2345, 16'h7FFF, 16'h8000, 16'hC0DE, 16'h0777};
      setup_sentinels();
      setup_ranges();
      setup_overrides(1);
      setup_overrides(2);
      setup_groups(0, 0);

      // two passes, the second on the next seed
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1)
          reseed(run_seed + 1);

        // random lists in groups 64-79, with bitmaps of their own in each slice
        for (group = 64; group < 80; group++) begin
          length = random_range(1, 5);
          pointers.delete();
          for (int k = 0; k < length; k++)
            pointers.push_back(allocate_node());
          for (int k = 0; k < length; k++) begin
            ids[0] = id_pool[random_range(0, 7)];
            for (int s = 0; s < SLICES; s++) begin
              slice_ports = 16'(random32()) & 16'(random32());
              if (random_range(0, 5) == 0)
                slice_ports = '0;
              write_entry(s, TABLE_NODE, pointers[k],
                          node_entry(ids[0], slice_ports, (k + 1 < length) ? pointers[k + 1] : 9'h0,
                                     k + 1 == length, 21'(random32())));
            end
          end
          write_all(TABLE_HEAD, group, head_entry(group != 79, pointers[0], 21'(random32())));
        end

        for (int phase = 0; phase < 3; phase++) begin
          for (int s = 0; s < SLICES; s++) begin
            set_live(s, 16'(random32()) | 16'(random32()));
            parser_mode[s] = random_range(0, 2) == 0 ? PARSER_AT_ONCE : PARSER_RANDOM;
            parser_percent[s] = random_range(15, 90);
          end
          for (int i = 0; i < 150; i++) begin
            group = random_range(0, 3) == 0 ? random_range(1, 8) : random_range(64, 79);
            pipes = 4'(random32());
            if (random_range(0, 3) == 0)
              pipes = 4'hF;
            send(make_packet(8'(group), pipes, 6'(random32()), 1'(random32()), 1'(random32()),
                             id_pool[random_range(0, 7)]),
                 random_range(0, 3) == 0 ? random_range(1, 6) : 0);
          end
          wait_drain();
        end
      end
      check_error_counters();
      check_sentinels();
    endtask

    // ---------------------------------------------------------------------------
    // Run: tables changed under traffic, and the drain fence

    task change_under_traffic(int slice, int table_number, int index, logic [63:0] data);
      alt_tables.copy_from(tables);
      alt_tables.store(slice, table_number, index, data);
      alt_per_replica = 1;
      alt_enable = 1;
      write_entry(slice, table_number, index, data);
      alt_enable = 0;
    endtask

    task poll_fence_done(logic [27:0] owed [$], logic [3:0] lanes, int limit);
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        reg_read(REG_IRQ_STATUS, status);
        if (status[2] && !all_released(owed, lanes))
          fail("the drain fence reads done while a packet sent before it is not released");
        tries++;
      end while (!status[2] && tries < limit);
      if (!status[2])
        fail("the drain fence did not become done after its packets were released");
    endtask

    task expect_fence_open(logic [27:0] owed [$], int polls);
      logic [31:0] status;
      bit active;
      bit done;
      for (int i = 0; i < polls; i++) begin
        reg_read(REG_IRQ_STATUS, status);
        if (status[2])
          fail("the drain fence reads done while a packet sent before it waits for credits");
      end
      read_fence(active, done);
      if (!active || done)
        fail($sformatf("FENCE reads active %b done %b while its packets are held", active, done));
    endtask

    task test_tables();
      logic [15:0] ports [$];
      logic [15:0] ids [$];
      logic [8:0] old_list [$];
      logic [8:0] new_list [$];
      logic [8:0] other [$];
      logic [27:0] owed [$];
      logic [27:0] later [$];
      packet_t packet;
      int result;
      int count;
      bit active;
      bit done;
      int held;
      int next;
      int seen_active;
      int seen_done;
      setup_standard(0, 0);
      setup_overrides(2);
      set_parsers(PARSER_AT_ONCE);

      // override and range entries rewritten while packets are in flight
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 60; i++) begin
          count = random_range(2, 8);
          send(make_packet(8'(count), 4'hF));
        end
        wait_cycles(random_range(30, 120));
        if (round % 2 == 0)
          change_under_traffic(random_range(0, 3), TABLE_OVERRIDE, {4'd1, 4'(random32())},
                               random_override());
        else
          change_under_traffic(random_range(0, 3), TABLE_RANGE, 0,
                               {43'h0, range_entry(1'b1, round == 1 ? 16'h0204 : 16'h0100, 4'd1)});
        wait_drain();
      end

      // old list of group 5 and its replacement
      ports = '{16'h000F, 16'h00F0, 16'h0F00};
      ids = '{16'h0510, 16'h0520, 16'h0530};
      build_list(5, ports, ids, old_list);
      ports = '{16'h3000, 16'hC000};
      ids = '{16'h0540, 16'h0550};
      build_list(40, ports, ids, new_list);

      // sixteen packets of group 5 wait for pipe 0's credits
      parser_mode[0] = PARSER_HOLD;
      owed.delete();
      for (int i = 0; i < SLICE_PACKETS; i++) begin
        packet = make_packet(8'd5, 4'hF);
        owed.push_back(packet.desc[27:0]);
        send(packet);
      end
      wait_cycles(150);
      if (replica_count[0] == 0)
        fail("pipe 0 sent nothing of the held packets");

      // relink group 5 while pipe 1 streams it
      for (int i = 0; i < 20; i++)
        send(make_packet(8'd5, 4'h2), 2);
      wait_cycles(10);
      alt_tables.copy_from(tables);
      alt_tables.store(0, TABLE_HEAD, 5, head_entry(1'b1, new_list[0]));
      alt_tables.store(1, TABLE_HEAD, 5, head_entry(1'b1, new_list[0]));
      alt_tables.store(2, TABLE_HEAD, 5, head_entry(1'b1, new_list[0]));
      alt_tables.store(3, TABLE_HEAD, 5, head_entry(1'b1, new_list[0]));
      alt_per_replica = 0;
      alt_enable = 1;
      write_all(TABLE_HEAD, 5, head_entry(1'b1, new_list[0]));
      alt_enable = 0;
      wait_cycles(100);

      // fence while the old packets are held
      write_entry(0, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
      expect_fence_open(owed, 4);
      table_write(0, TABLE_CONTROL, CONTROL_FENCE, 64'h0, result);
      if (result != APB_ERROR)
        fail("a fence started while another is active did not end with PSLVERR");
      for (int i = 0; i < 4; i++)
        send(make_packet(8'd5, 4'hF));
      wait_cycles(200);
      expect_fence_open(owed, 2);
      parser_mode[0] = PARSER_AT_ONCE;
      poll_fence_done(owed, 4'hF, 60);

      // reuse the middle node of the old list for group 9
      write_all(TABLE_NODE, old_list[1], node_entry(16'h0990, 16'h8001, 9'h0, 1'b1));
      write_all(TABLE_HEAD, 9, head_entry(1'b1, old_list[1]));
      for (int i = 0; i < 12; i++)
        send(make_packet(i % 2 ? 8'd9 : 8'd5, 4'hF));
      wait_drain();

      // A holds its fence while a later B that masks to nothing is released first,
      // with A in each pipe in turn and a packet sent after the fence held in the next
      // Ten replicas fill the parser's eight credits and two skid entries, so the
      // walk can go on to B while A still waits.
      ports = '{16'h03FF};
      ids = '{16'h0600};
      build_list(20, ports, ids, other);
      ports = '{16'h8000};
      ids = '{16'h0610};
      build_list(21, ports, ids, other);
      for (int round = 0; round < 4; round++) begin
        held = round;
        next = (round + 1) % SLICES;
        set_live(held, 16'h7FFF);
        parser_mode[held] = PARSER_HOLD;
        parser_mode[next] = PARSER_HOLD;
        owed.delete();
        later.delete();
        packet = make_packet(8'd20, 4'h1 << held);
        owed.push_back(packet.desc[27:0]);
        send(packet);
        if (round % 2 == 1) begin
          packet = make_packet(8'd21, 4'h1 << held);
          owed.push_back(packet.desc[27:0]);
          send(packet);
        end
        wait_cycles(60);
        write_entry(round, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
        if (round % 2 == 0) begin
          packet = make_packet(8'd21, 4'h1 << held);
          later.push_back(packet.desc[27:0]);
          send(packet);
        end
        packet = make_packet(8'd20, 4'h1 << next);
        later.push_back(packet.desc[27:0]);
        send(packet);
        wait_cycles(80);
        if (!released_lanes.exists(round % 2 == 0 ? later[0] : owed[1]))
          fail("the fence case did not arise: B, which masks to nothing, was not released while A waited");
        expect_fence_open(owed, 3);
        parser_mode[held] = PARSER_AT_ONCE;
        poll_fence_done(owed, 4'h1 << held, 60);
        if (released_lanes.exists(later[later.size() - 1]))
          fail("bench: the packet held in the next pipe was released");
        read_fence(active, done);
        if (active || !done)
          fail($sformatf("FENCE reads active %b done %b after its packets left", active, done));
        parser_mode[next] = PARSER_AT_ONCE;
        wait_drain();
        read_fence(active, done);
        if (!done)
          fail("the fence's done bit cleared before the next fence started");
        set_live(held, 16'hFFFF);
      end

      // FENCE read while its last packet leaves. The credits come back a
      // little later in each round, so some read lands in the cycle where done
      // sets, and active must clear in that same cycle.
      seen_active = 0;
      seen_done = 0;
      for (int offset = 0; offset < 32; offset++) begin
        parser_mode[0] = PARSER_HOLD;
        send(make_packet(8'd20, 4'h1));
        wait_cycles(40);
        write_entry(0, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
        fork
          read_fence(active, done);
          begin
            @(posedge this.ports.pclk);
            wait_cycles(offset);
            parser_mode[0] = PARSER_AT_ONCE;
          end
        join
        if (active == done)
          fail($sformatf("FENCE reads active %b done %b as its last packet leaves", active, done));
        seen_active += int'(active);
        seen_done += int'(done);
        wait_drain();
        read_fence(active, done);
        if (active || !done)
          fail($sformatf("FENCE reads active %b done %b after its packet left", active, done));
      end
      $display("FENCE reads during the release: %0d active, %0d done", seen_active, seen_done);
      if (seen_active == 0 || seen_done == 0)
        fail("the FENCE reads did not straddle the release");

      // A release held in the lane's holding register keeps its own epoch. One
      // pipe's parser holds its credits while one-replica packets fill the slice
      // and a packet that masks to nothing (group 21, port 15 down) waits behind
      // them, then a fence starts and a packet follows in the new epoch. The
      // filler count is swept so that in some round the empty walk ends in the
      // cycle where a replica leaves.
      for (int fillers = 9; fillers <= 14; fillers++) begin
        held = fillers % SLICES;
        set_live(held, 16'h7FFF);
        parser_mode[held] = PARSER_HOLD;
        owed.delete();
        for (int i = 0; i <= fillers; i++) begin
          packet = make_packet(i < fillers ? 8'd1 : 8'd21, 4'h1 << held);
          owed.push_back(packet.desc[27:0]);
          send(packet);
        end
        wait_cycles(60);
        write_entry(held, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
        send(make_packet(8'd2, 4'h1 << held));
        wait_cycles(20);
        parser_mode[held] = PARSER_AT_ONCE;
        poll_fence_done(owed, 4'h1 << held, 60);
        wait_drain();

        // the new epoch drains too
        write_entry(held, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
        poll_fence_done(owed, 4'h1 << held, 20);
        set_live(held, 16'hFFFF);
      end
      check_error_counters();
      check_sentinels();
    endtask

    // ---------------------------------------------------------------------------
    // Run: parity errors, the walk limit, error counters and the interrupt

    task check_irq(logic [2:0] expected);
      logic [31:0] status;
      logic [31:0] enable;
      reg_read(REG_IRQ_STATUS, status);
      if (status[1:0] != expected[1:0])
        fail($sformatf("IRQ_STATUS reads %b, expected %b in bits 1:0", status[2:0], expected));
      for (int e = 0; e < 8; e++) begin
        reg_write(REG_IRQ_ENABLE, 32'(e));
        repeat (3) @(posedge ports.pclk);
        if (ports.apb_irq !== |(status[2:0] & 3'(e)))
          fail($sformatf("apb_irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", ports.apb_irq,
                         status[2:0], 3'(e)));
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    task test_errors();
      logic [8:0] first;
      logic [8:0] second;
      logic [8:0] third;
      logic [8:0] group100;
      logic [8:0] middle;
      logic [8:0] empty_node;
      logic [8:0] port_node;
      logic [8:0] lone_node;
      logic [63:0] data;
      setup_standard(0, 0);
      set_parsers(PARSER_AT_ONCE);
      check_irq(3'b000);

      // group 100: a head with bad parity in slice 0
      group100 = allocate_node();
      write_all(TABLE_NODE, group100, node_entry(16'h0400, 16'h0204, 9'h0, 1'b1));
      write_entry(0, TABLE_HEAD, 100, head_entry(1'b1, group100, 21'h0, 1));
      for (int s = 1; s < SLICES; s++)
        write_entry(s, TABLE_HEAD, 100, head_entry(1'b1, group100));

      // group 101: the middle node of three has bad parity in slice 1
      first = allocate_node();
      middle = allocate_node();
      third = allocate_node();
      write_all(TABLE_NODE, first, node_entry(16'h0401, 16'h0003, middle, 1'b0));
      for (int s = 0; s < SLICES; s++)
        write_entry(s, TABLE_NODE, middle, node_entry(16'h0402, 16'h0008, third, 1'b0, 21'h0, s == 1));
      write_all(TABLE_NODE, third, node_entry(16'h0403, 16'h0020, 9'h0, 1'b1));
      write_all(TABLE_HEAD, 101, head_entry(1'b1, first));

      // group 102: the override of port 5 has bad parity in slice 2
      first = allocate_node();
      write_all(TABLE_NODE, first, node_entry(16'h0404, 16'h0060, 9'h0, 1'b1));
      write_all(TABLE_HEAD, 102, head_entry(1'b1, first));
      write_entry(2, TABLE_OVERRIDE, {4'd1, 4'd5},
                  override_entry(48'hA1A2_A3A4_A5A6, 6'h3F, 5'd4, 4'h0, 1));

      // group 103: a two-node loop in slice 3, ended in the others
      first = allocate_node();
      second = allocate_node();
      write_all(TABLE_NODE, first, node_entry(16'h0405, 16'h0008, second, 1'b0));
      for (int s = 0; s < SLICES; s++)
        write_entry(s, TABLE_NODE, second, node_entry(16'h0406, 16'h0000, first, s != 3));
      write_all(TABLE_HEAD, 103, head_entry(1'b1, first));

      // group 104: a loop entered at its empty node in slice 2, so the 512th node sends
      empty_node = allocate_node();
      port_node = allocate_node();
      for (int s = 0; s < SLICES; s++)
        write_entry(s, TABLE_NODE, empty_node, node_entry(16'h0407, 16'h0000, port_node, s != 2));
      write_all(TABLE_NODE, port_node, node_entry(16'h0408, 16'h0080, empty_node, 1'b0));
      write_all(TABLE_HEAD, 104, head_entry(1'b1, empty_node));

      for (int group = 100; group < 105; group++)
        send(make_packet(8'(group), 4'hF));
      wait_drain();
      wait_cycles(20);
      check_error_counters();
      check_irq(3'b011);

      // group 105: a bad head in every slice, met by a packet into an idle slice and by
      // packets queued behind a walk, so both the head read and the stored head are used
      write_all(TABLE_HEAD, 105, head_entry(1'b1, group100, 21'h0, 1));
      send(make_packet(8'd105, 4'hF));
      wait_drain();
      // groups of three walk the stored head through every one of the 16 queue rows
      for (int i = 0; i < SLICE_PACKETS; i++) begin
        send(make_packet(8'd8, 4'hF));
        send(make_packet(8'd105, 4'hF));
        send(make_packet(8'd105, 4'hF));
      end
      wait_drain();
      wait_cycles(20);
      check_error_counters();

      // counts add up across packets
      for (int i = 0; i < 3; i++)
        send(make_packet(8'd102, 4'hF));
      send(make_packet(8'd101, 4'h2));
      wait_drain();
      check_error_counters();

      // The bad override as the only replica of an idle slice's packet, so no pick
      // follows it through the merge register. The next packet is then picked while
      // the merge register still holds the bad entry, and must count nothing.
      lone_node = allocate_node();
      write_all(TABLE_NODE, lone_node, node_entry(16'h0404, 16'h0020, 9'h0, 1'b1));
      write_all(TABLE_HEAD, 106, head_entry(1'b1, lone_node));
      send(make_packet(8'd106, 4'h4));
      wait_drain();
      wait_cycles(20);
      check_error_counters();
      send(make_packet(8'd8, 4'h4));
      wait_drain();
      wait_cycles(20);
      check_error_counters();

      // any write clears both counts of its own slice
      write_entry(0, TABLE_CONTROL, CONTROL_ERRORS, {32'h0, random32()});
      write_entry(1, TABLE_CONTROL, CONTROL_ERRORS, 64'h0);
      check_error_counters();
      write_entry(2, TABLE_CONTROL, CONTROL_ERRORS, 64'hFFFF_FFFF_FFFF_FFFF);
      wait_cycles(20);
      check_error_counters();
      check_irq(3'b011);
      write_entry(3, TABLE_CONTROL, CONTROL_ERRORS, 64'h1);
      wait_cycles(20);
      check_error_counters();
      check_irq(3'b000);

      // walk limit again, then repair every bad entry
      send(make_packet(8'd103, 4'h8));
      wait_drain();
      check_error_counters();
      check_irq(3'b010);
      write_entry(0, TABLE_HEAD, 100, head_entry(1'b1, group100));
      write_entry(1, TABLE_NODE, middle, node_entry(16'h0402, 16'h0008, third, 1'b0));
      write_entry(2, TABLE_OVERRIDE, {4'd1, 4'd5}, random_override());
      write_entry(3, TABLE_CONTROL, CONTROL_ERRORS, 64'h0);
      for (int group = 100; group < 103; group++)
        send(make_packet(8'(group), 4'hF));
      wait_drain();
      check_error_counters();
      check_irq(3'b000);

      // parity counts saturate at 0xFFFF, then a write clears them
      for (int i = 0; i < COUNTER_MAX + 6; i++)
        send(make_packet(8'd105, 4'hF));
      wait_drain(4 * COUNTER_MAX);
      wait_cycles(20);
      for (int s = 0; s < SLICES; s++)
        if (expected_parity[s] != COUNTER_MAX)
          fail($sformatf("bench: slice %0d expects %0d parity errors, not the saturated count", s,
                         expected_parity[s]));
      check_error_counters();
      check_irq(3'b001);
      write_entry(0, TABLE_CONTROL, CONTROL_ERRORS, 64'h0);
      check_error_counters();
      send(make_packet(8'd105, 4'hF));
      wait_drain();
      wait_cycles(20);
      check_error_counters();
      for (int s = 0; s < SLICES; s++)
        write_entry(s, TABLE_CONTROL, CONTROL_ERRORS, 64'h0);
      wait_cycles(20);
      check_error_counters();
      check_irq(3'b000);
      check_sentinels();
    endtask

    // ---------------------------------------------------------------------------
    // Run: parser credits, back-pressure and parser resets

    task expect_depth(string when);
      int counted [SLICES];
      set_parsers(PARSER_AT_ONCE);
      wait_cycles(PARSER_DEPTH + 2);
      for (int p = 0; p < SLICES; p++)
        if (parser_held[p] != 0)
          fail($sformatf("bench: parser %0d still holds %0d credits", p, parser_held[p]));
      for (int p = 0; p < SLICES; p++)
        counted[p] = replica_count[p];
      set_parsers(PARSER_HOLD);
      send(make_packet(8'd8, 4'hF));
      send(make_packet(8'd8, 4'hF));
      wait_cycles(120);
      for (int p = 0; p < SLICES; p++)
        if (replica_count[p] - counted[p] != PARSER_DEPTH)
          fail($sformatf("%s: pipe %0d sent %0d replicas on a fresh credit count of %0d", when, p,
                         replica_count[p] - counted[p], PARSER_DEPTH));
      set_parsers(PARSER_AT_ONCE);
      wait_drain();
    endtask

    task expect_full_rate(string when, int packets);
      rate_reset();
      rate_active = 1;
      for (int i = 0; i < packets; i++)
        send(make_packet(8'(random_range(2, 8)), 4'hF));
      wait_drain();
      rate_active = 0;
      for (int p = 0; p < SLICES; p++)
        if (rate_permille(p) < 1000)
          fail($sformatf("%s: pipe %0d reads %0d per mille", when, p, rate_permille(p)));
    endtask

    task test_credits();
      real offset;
      setup_standard(0, 0);

      // back-pressure up to the queue manager
      set_parsers(PARSER_HOLD);
      for (int p = 0; p < SLICES; p++)
        parser_held[p] = 0;
      for (int i = 0; i < 24; i++)
        send(make_packet(8'd8, 4'hF));
      wait_cycles(400);
      for (int p = 0; p < SLICES; p++)
        if (replica_count[p] != PARSER_DEPTH)
          fail($sformatf("pipe %0d sent %0d replicas with its parser stalled, expected %0d", p,
                         replica_count[p], PARSER_DEPTH));
      if (ports.qm_ready || !ports.qm_valid)
        fail("qm_ready is still high with every slice full");
      set_parsers(PARSER_AT_ONCE);
      wait_drain();

      // random parser stalls with unequal loads
      for (int s = 0; s < SLICES; s++) begin
        parser_mode[s] = PARSER_RANDOM;
        parser_percent[s] = random_range(10, 70);
      end
      for (int i = 0; i < 200; i++)
        send(make_packet(8'(random_range(1, 8)), 4'(random_range(1, 15))), random_range(0, 2));
      wait_drain();
      set_parsers(PARSER_AT_ONCE);
      expect_depth("after random stalls");

      // parser resets released from 3 cycles before to 8 after ports.rst_n
      for (int round = 0; round < 12; round++) begin
        #(random_real(0.0, 10.0));
        for (int p = 0; p < SLICES; p++) begin
          parser_own_reset[p] = 1;
          parser_reset[p] = 1;
        end
        ports.rst_n = 1'b0;
        offset = clk_period * (round - 3 + random_real(0.0, 1.0));
        if (round == 11)
          offset = clk_period * (-3.0 + random_real(0.0, 0.5));
        if (offset < 0.0) begin
          #(reset_minimum + offset);
          parser_reset = '{default: 0};
          #(-offset);
          ports.rst_n = 1'b1;
        end else begin
          #(reset_minimum);
          ports.rst_n = 1'b1;
          #(offset);
          parser_reset = '{default: 0};
        end
        parser_own_reset = '{default: 0};
        restore_live();
        expect_depth($sformatf("parser reset round %0d", round));
        expect_full_rate($sformatf("parser reset round %0d", round), 30);
      end

      // credits returned during the block's reset are ignored
      set_parsers(PARSER_HOLD);
      send(make_packet(8'd8, 4'hF));
      send(make_packet(8'd8, 4'hF));
      wait_cycles(100);
      for (int p = 0; p < SLICES; p++) begin
        parser_own_reset[p] = 1;
        parser_reset[p] = 0;
        parser_mode[p] = PARSER_RETURN_IN_RESET;
      end
      // The credits come back over the last cycles before rst_n rises and the
      // first edge after it, while the synchronizer still holds the block in reset.
      #(random_real(0.0, 3.0));
      stale_from = $realtime + reset_minimum - 5.5 * clk_period;
      clk_reset(reset_minimum + 2.0 * clk_period);
      wait_cycles(3);
      for (int p = 0; p < SLICES; p++)
        if (parser_held[p] != 0)
          fail($sformatf("bench: parser %0d kept %0d credits through the reset", p,
                         parser_held[p]));
      parser_own_reset = '{default: 0};
      restore_live();
      expect_depth("after credits returned in reset");
      expect_full_rate("after credits returned in reset", 40);
      check_error_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Run: live mask, prune, xid and range classes

    function logic [15:0] sweep_boundary(int index);
      return 16'h0321 + 16'(index) * 16'h0ED5;
    endfunction

    // Sixteen valid entries in slices 1 and 2, with class i in slice 1 and
    // 15 - i in slice 2, so every winner shows each class bit both ways. The
    // list has an ID on every boundary, 0, one below every boundary and 0xFFFF.
    // Dropping the top entry one at a time makes each entry in turn the one
    // that IDs below every boundary wrap to.
    task range_sweep();
      logic [15:0] ids [$];
      logic [8:0] pointers [$];
      logic [3:0] class_number;
      ids = '{16'h0000, sweep_boundary(0) - 16'h1};
      for (int i = 0; i < 16; i++)
        ids.push_back(sweep_boundary(i));
      ids.push_back(16'hFFFF);
      foreach (ids[k])
        pointers.push_back(allocate_node());
      for (int s = 1; s <= 2; s++) begin
        foreach (ids[k])
          write_entry(s, TABLE_NODE, pointers[k],
                      node_entry(ids[k], 16'h0001, (k + 1 < ids.size()) ? pointers[k + 1] : 9'h000,
                                 k + 1 == ids.size(), 21'(random32())));
        write_entry(s, TABLE_HEAD, 114, head_entry(1'b1, pointers[0]));
        for (int c = 7; c < 16; c++)
          write_entry(s, TABLE_OVERRIDE, {c[3:0], 4'd0}, random_override());
        for (int i = 0; i < 16; i++) begin
          class_number = (s == 1) ? 4'(i) : 4'(15 - i);
          write_entry(s, TABLE_RANGE, i,
                      {43'h0, range_entry(1'b1, sweep_boundary(i), class_number)});
        end
      end
      for (int top = 15; top >= 0; top--) begin
        send(make_packet(8'd114, 4'h6));
        wait_drain();
        if (top > 0)
          for (int s = 1; s <= 2; s++)
            write_entry(s, TABLE_RANGE, top,
                        {43'h0, range_entry(1'b0, sweep_boundary(top), tables.ranges[s][top][19:16])});
      end
    endtask

    task test_live();
      logic [15:0] ports [$];
      logic [15:0] ids [$];
      logic [8:0] pointers [$];
      logic [63:0] data;
      logic [15:0] masks [4];
      setup_standard(0, 0);
      set_parsers(PARSER_AT_ONCE);

      // live masks of their own per slice
      ports = '{16'hFFFF};
      ids = '{16'h0700};
      build_list(110, ports, ids, pointers);
      masks = '{16'h0000, 16'hA5A5, 16'h8001, 16'hFFFF};
      for (int round = 0; round < 4; round++) begin
        for (int s = 0; s < SLICES; s++)
          set_live(s, masks[(s + round) % 4]);
        for (int s = 0; s < SLICES; s++) begin
          read_entry(s, TABLE_CONTROL, CONTROL_LIVE, data);
          if (data[15:0] != masks[(s + round) % 4])
            fail($sformatf("slice %0d LIVE_MASK reads %h", s, data[15:0]));
        end
        for (int i = 0; i < 6; i++)
          send(make_packet(8'd110, 4'hF));
        wait_drain();
      end
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'hFFFF);

      // prune: the ingress port leaves its own pipe only
      for (int i = 0; i < 16; i++) begin
        send(make_packet(8'd110, 4'hF, 6'(random32()), 1'b1));
        send(make_packet(8'd110, 4'hF, 6'(random32()), 1'b0));
      end
      send(make_packet(8'd110, 4'hF, {2'd2, 4'd5}, 1'b1));
      send(make_packet(8'd110, 4'hB, {2'd2, 4'd5}, 1'b1));
      wait_drain();

      // xid: skipped nodes, a skipped last node, and xid without xid_en
      ports = '{16'h0006, 16'h0008, 16'h0010};
      ids = '{16'h1234, 16'h2222, 16'h1234};
      build_list(111, ports, ids, pointers);
      ports = '{16'h0080, 16'h0100};
      ids = '{16'h3000, 16'h3001};
      build_list(112, ports, ids, pointers);
      send(make_packet(8'd111, 4'hF, 6'h0, 0, 1, 16'h1234));
      send(make_packet(8'd111, 4'hF, 6'h0, 0, 0, 16'h1234));
      send(make_packet(8'd111, 4'hF, 6'h0, 0, 1, 16'h2222));
      send(make_packet(8'd112, 4'hF, 6'h0, 0, 1, 16'h3001));
      send(make_packet(8'd112, 4'hF, 6'h0, 0, 1, 16'h3000));
      send(make_packet(8'd111, 4'hF, 6'h0, 0, 1, 16'h1235));
      wait_drain();

      // unsorted range entries in slice 1, no valid entry in slice 2
      write_entry(1, TABLE_RANGE, 0, {43'h0, range_entry(1'b1, 16'h5000, 4'd3)});
      write_entry(1, TABLE_RANGE, 1, {43'h0, range_entry(1'b1, 16'h1000, 4'd4)});
      write_entry(1, TABLE_RANGE, 2, {43'h0, range_entry(1'b0, 16'h0000, 4'd9)});
      write_entry(1, TABLE_RANGE, 3, {43'h0, range_entry(1'b1, 16'h3000, 4'd5)});
      write_entry(1, TABLE_RANGE, 5, {43'h0, range_entry(1'b1, 16'h7000, 4'd6)});
      for (int i = 0; i < 16; i++)
        write_entry(2, TABLE_RANGE, i, {43'h0, range_entry(1'b0, 16'(random32()), 4'(i))});
      for (int class_number = 0; class_number <= 6; class_number++)
        for (int port = 0; port < 4; port++)
          for (int s = 1; s <= 2; s++)
            write_entry(s, TABLE_OVERRIDE, {class_number[3:0], port[3:0]}, random_override());
      ports = '{16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'h0003, 16'h000C, 16'h0005};
      ids = '{16'h0800, 16'h1000, 16'h2000, 16'h3500, 16'h5000, 16'h6FFF, 16'h7FFF};
      build_list(113, ports, ids, pointers);
      for (int i = 0; i < 4; i++)
        send(make_packet(8'd113, 4'h6));
      wait_drain();
      range_sweep();
      for (int i = 0; i < 16; i++) begin
        write_entry(1, TABLE_RANGE, i, standard_range(i));
        write_entry(2, TABLE_RANGE, i, standard_range(i));
      end

      // merge at offsets 0, 24 and beyond, with full, partial and empty masks
      for (int offset = 0; offset < 32; offset++) begin
        if (offset != 0 && offset != 24 && offset < 25)
          continue;
        for (int s = 0; s < SLICES; s++) begin
          write_entry(s, TABLE_OVERRIDE, {4'd1, 4'd0},
                      override_entry({random32(), random32()}, 6'h3F, 5'(offset), 4'hF));
          write_entry(s, TABLE_OVERRIDE, {4'd1, 4'd1},
                      override_entry({random32(), random32()}, 6'(random32()) | 6'h21, 5'(offset)));
          write_entry(s, TABLE_OVERRIDE, {4'd1, 4'd2},
                      override_entry({random32(), random32()}, 6'h00, 5'(offset)));
        end
        for (int i = 0; i < 3; i++)
          send(make_packet(8'd3, 4'hF));
        send(make_packet(8'd7, 4'hF));
        wait_drain();
      end
      check_error_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Run: registers, unmapped addresses and command errors

    task expect_command_error(int slice, int table_number, int index, bit write);
      logic [31:0] unused;
      logic [31:0] command;
      int result;
      load_command(slice, table_number, index, 64'hDEAD_BEEF_0BAD_F00D, write);
      apb_transfer(1, REG_TBL_CMD, 32'(write), unused, result);
      if (result != APB_ERROR)
        fail($sformatf("command %0d on table %0d index %0d did not end with PSLVERR", write,
                       table_number, index));
      reg_read(REG_TBL_CMD, command);
      if (command[1:0] != {1'b1, write})
        fail($sformatf("TBL_CMD reads %b after a failed command", command[1:0]));
    endtask

    task test_apb();
      logic [31:0] data;
      logic [31:0] saved;
      logic [63:0] entry;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [5];
      bit active;
      bit done;
      int result;

      // identity and reset values, with byte offsets ignored
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      reg_expect(12'h001, 32'hFFFF_FFFF, ID_VALUE);
      reg_expect(12'h003, 32'hFFFF_FFFF, ID_VALUE);
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFF8, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
      reg_expect(REG_TBL_ADDR, 32'hFFFF_FFFF, 32'h0);
      reg_expect(REG_TBL_WDATA0, 32'hFFFF_FFFF, 32'h0);
      reg_expect(REG_TBL_WDATA1, 32'hFFFF_FFFF, 32'h0);

      // read-write registers
      for (int i = 0; i < 4; i++) begin
        data = random32();
        reg_write(REG_IRQ_ENABLE, data);
        reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, data & 32'h7);
        data = random32();
        reg_write(REG_TBL_ADDR, data);
        reg_expect(REG_TBL_ADDR, 32'hFFFF_FFFF, data & 32'h3FFF);
        data = random32();
        reg_write(REG_TBL_WDATA0 + 12'h2, data);
        reg_expect(REG_TBL_WDATA0, 32'hFFFF_FFFF, data);
        data = random32();
        reg_write(REG_TBL_WDATA1, data);
        reg_expect(REG_TBL_WDATA1, 32'hFFFF_FFFF, data);
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_TBL_ADDR, 32'h0);
      shadow_addr = 32'hFFFF_FFFF;
      shadow_wdata0 = 32'hFFFF_FFFF;
      shadow_wdata1 = 32'hFFFF_FFFF;

      // read-only and unmapped addresses change nothing
      reg_write(REG_IRQ_ENABLE, 32'h5);
      reg_write(REG_TBL_ADDR, 32'h1234);
      read_only = '{REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_TBL_RDATA0, REG_TBL_RDATA1};
      foreach (read_only[i]) begin
        reg_read(read_only[i], saved);
        reg_write(read_only[i], ~saved, APB_ERROR);
        if (read_only[i] != REG_STATUS && read_only[i] != REG_IRQ_STATUS)
          reg_expect(read_only[i], 32'hFFFF_FFFF, saved);
      end
      unmapped = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, APB_ERROR);
        reg_write(unmapped[i], random32(), APB_ERROR);
      end
      reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h5);
      reg_expect(REG_TBL_ADDR, 32'h3FFF, 32'h1234);
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // round trips, unused bits included
      setup_sentinels();
      for (int s = 0; s < SLICES; s++) begin
        write_entry(s, TABLE_HEAD, 77, {32'h0, head_entry(1'b1, 9'(random32()), 21'(random32()))});
        write_entry(s, TABLE_NODE, 511, {random32(), random32()});
        write_entry(s, TABLE_NODE, 256, {random32(), random32()});
        write_entry(s, TABLE_OVERRIDE, 255, {random32(), random32()});
        write_entry(s, TABLE_RANGE, 15, {43'h0, 21'(random32())});
      end
      for (int s = 0; s < SLICES; s++) begin
        check_entry(s, TABLE_HEAD, 77);
        check_entry(s, TABLE_NODE, 511);
        check_entry(s, TABLE_NODE, 256);
        check_entry(s, TABLE_OVERRIDE, 255);
        check_entry(s, TABLE_RANGE, 15);
      end

      // upper bits of a group head and a range entry are dropped on write and read 0
      write_entry(1, TABLE_HEAD, 78, {32'hFFFF_FFFF, 32'h1234_5678});
      tables.store(1, TABLE_HEAD, 78, {32'h0, 32'h1234_5678});
      check_entry(1, TABLE_HEAD, 78);
      write_entry(2, TABLE_RANGE, 14, 64'hFFFF_FFFF_FFFF_FFFF);
      check_entry(2, TABLE_RANGE, 14);

      // command errors: bad tables and indices beyond their range
      for (int s = 0; s < SLICES; s++) begin
        write_entry(s, TABLE_OVERRIDE, 0, {random32(), random32()});
        write_entry(s, TABLE_RANGE, 0, {43'h0, 21'(random32())});
      end
      read_entry(3, TABLE_NODE, 511, entry);
      for (int t = 5; t < 8; t++) begin
        expect_command_error(0, t, 0, 1);
        expect_command_error(1, t, 0, 0);
      end
      expect_command_error(0, TABLE_HEAD, 256, 1);
      expect_command_error(0, TABLE_HEAD, 511, 0);
      expect_command_error(1, TABLE_OVERRIDE, 256, 1);
      expect_command_error(2, TABLE_RANGE, 16, 1);
      expect_command_error(2, TABLE_RANGE, 400, 0);
      expect_command_error(3, TABLE_CONTROL, 3, 1);
      expect_command_error(3, TABLE_CONTROL, 511, 0);
      reg_expect(REG_TBL_RDATA0, 32'hFFFF_FFFF, entry[31:0]);
      reg_expect(REG_TBL_RDATA1, 32'hFFFF_FFFF, entry[63:32]);
      check_sentinels();
      check_entry(0, TABLE_RANGE, 0);
      check_entry(2, TABLE_RANGE, 0);
      check_entry(0, TABLE_OVERRIDE, 0);
      check_entry(1, TABLE_OVERRIDE, 0);
      read_entry(0, TABLE_CONTROL, CONTROL_LIVE, entry);
      reg_expect(REG_TBL_CMD, 32'h3, 32'h0);
      write_entry(0, TABLE_CONTROL, CONTROL_LIVE, 64'h0000_0000_0000_F00F);
      reg_expect(REG_TBL_CMD, 32'h3, 32'h1);

      // control table: live masks per slice, fence with nothing outstanding
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'(random32()));
      for (int s = 0; s < SLICES; s++) begin
        read_entry(s, TABLE_CONTROL, CONTROL_LIVE, entry);
        if (entry[15:0] != tables.live[s])
          fail($sformatf("slice %0d LIVE_MASK reads %h, expected %h", s, entry[15:0],
                         tables.live[s]));
      end
      write_entry(2, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
      repeat (6) @(posedge ports.pclk);
      read_fence(active, done);
      if (active || !done)
        fail($sformatf("an idle fence reads active %b done %b", active, done));
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
      reg_write(REG_IRQ_ENABLE, 32'h4);
      repeat (3) @(posedge ports.pclk);
      if (!ports.apb_irq)
        fail("apb_irq is low with the fence done and enabled");
      reg_write(REG_IRQ_ENABLE, 32'h3);
      repeat (3) @(posedge ports.pclk);
      if (ports.apb_irq)
        fail("apb_irq is high with only the fence done and its bit disabled");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // a fence while another is active
      setup_ranges();
      setup_overrides(1);
      setup_groups(0, 0);
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'hFFFF);
      set_parsers(PARSER_AT_ONCE);
      parser_mode[0] = PARSER_HOLD;
      send(make_packet(8'd8, 4'h1));
      send(make_packet(8'd8, 4'h1));
      wait_cycles(60);
      write_entry(0, TABLE_CONTROL, CONTROL_FENCE, 64'h0);
      read_fence(active, done);
      if (!active || done)
        fail($sformatf("a held fence reads active %b done %b", active, done));
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0);
      expect_command_error(1, TABLE_CONTROL, CONTROL_FENCE, 1);
      parser_mode[0] = PARSER_AT_ONCE;
      wait_drain();
      repeat (6) @(posedge ports.pclk);
      read_fence(active, done);
      if (active || !done)
        fail($sformatf("a drained fence reads active %b done %b", active, done));

      // the ports.clk domain in reset, as seen from APB
      #(random_real(0.0, 5.0));
      ports.rst_n = 1'b0;
      repeat (4) @(posedge ports.pclk);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      load_command(1, TABLE_NODE, 256, 64'h0123_4567_89AB_CDEF, 1);
      apb_transfer(1, REG_TBL_CMD, 32'h1, data, result);
      if (result != APB_ERROR)
        fail("a table write in reset did not end with PSLVERR");
      if (apb_last_wait > 2)
        fail($sformatf("a table command in reset waited %0d cycles for its PSLVERR", apb_last_wait));
      load_command(1, TABLE_NODE, 256, '0, 0);
      apb_transfer(1, REG_TBL_CMD, 32'h0, data, result);
      if (result != APB_ERROR)
        fail("a table read in reset did not end with PSLVERR");
      ports.rst_n = 1'b1;
      wait_status_clear();
      check_entry(1, TABLE_NODE, 256);
      read_fence(active, done);
      if (active)
        fail("the fence is still active after rst_n");
      read_entry(0, TABLE_CONTROL, CONTROL_LIVE, entry);
      if (entry[15:0] != 16'h0)
        fail($sformatf("LIVE_MASK reads %h after rst_n", entry[15:0]));
    endtask

    // ---------------------------------------------------------------------------
    // Run: each reset in mid-traffic, both together, and the first access after each

    task start_traffic(int packets);
      for (int i = 0; i < packets; i++)
        send(make_packet(8'(random_range(1, 8)), 4'(random_range(0, 15))), random_range(0, 1));
    endtask

    task after_clk_reset();
      logic [63:0] data;
      bit active;
      bit done;
      wait_status_clear();
      for (int s = 0; s < SLICES; s++) begin
        read_entry(s, TABLE_CONTROL, CONTROL_ERRORS, data);
        if (data[31:0] != 32'h0)
          fail($sformatf("slice %0d ERRORS reads %h after rst_n", s, data[31:0]));
        read_entry(s, TABLE_CONTROL, CONTROL_LIVE, data);
        if (data[15:0] != 16'h0)
          fail($sformatf("slice %0d LIVE_MASK reads %h after rst_n", s, data[15:0]));
      end
      read_fence(active, done);
      if (active)
        fail("the fence is active after rst_n");
      restore_live();
    endtask

    task after_apb_reset(logic [2:0] irq_enable = 3'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h7, 32'(irq_enable));
      reg_expect(REG_TBL_ADDR, 32'h3FFF, 32'h0);
      reg_expect(REG_TBL_WDATA0, 32'hFFFF_FFFF, 32'h0);
      reg_expect(REG_TBL_WDATA1, 32'hFFFF_FFFF, 32'h0);
    endtask

    // The access starts in the first ports.pclk cycle after ports.presetn rises. Its
    // access phase meets the reset synchronizer still set, so it must wait, and
    // then be served: a read with the right data, a write that takes effect.
    task first_access_after_apb_reset(logic [2:0] irq_enable = 3'h0);
      logic [31:0] data;
      int result;
      if (irq_enable == 3'h0) begin
        apb_transfer(0, REG_ID, 32'h0, data, result, 1);
        if (result != APB_OKAY || data != ID_VALUE)
          fail($sformatf("the first access after presetn read %h with result %0d", data, result));
      end else begin
        apb_transfer(1, REG_IRQ_ENABLE, 32'(irq_enable), data, result, 1);
        if (result != APB_OKAY)
          fail($sformatf("the first access after presetn, a write, ended with %0d", result));
      end
      if (apb_last_wait < 1 || apb_last_wait > 3)
        fail($sformatf("the first access after presetn had %0d wait states, expected 1 to 3",
                       apb_last_wait));
    endtask

    task test_resets();
      logic [8:0] pointer;
      logic [63:0] value;
      logic [63:0] old_value;
      logic [63:0] data;
      int result;
      setup_standard(1, 0);

      // ports.rst_n alone in mid-traffic; the queue manager keeps a packet offered through it
      for (int round = 0; round < 4; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          parser_mode[s] = PARSER_RANDOM;
          parser_percent[s] = random_range(30, 100);
        end
        start_traffic(80);
        wait_cycles(random_range(30, 300));
        #(random_real(0.0, 2.0));
        qm_hold_in_reset = 1;
        qm_queue.delete();
        qm_gaps.delete();
        send(make_packet(8'(random_range(1, 8)), 4'hF));
        clk_reset(reset_minimum + random_real(0.0, 0.5) * round);
        set_parsers(PARSER_AT_ONCE);
        wait_drain();
        qm_hold_in_reset = 0;
        after_clk_reset();
        start_traffic(20);
        wait_drain();
      end

      // ports.presetn alone in mid-traffic; packets keep flowing
      for (int round = 0; round < 4; round++) begin
        reg_write(REG_IRQ_ENABLE, 32'h6);
        load_command(round, TABLE_NODE, 300, {random32(), random32()}, 1);
        for (int s = 0; s < SLICES; s++) begin
          parser_mode[s] = PARSER_RANDOM;
          parser_percent[s] = random_range(30, 100);
        end
        start_traffic(60);
        wait_cycles(random_range(20, 200));
        // release just after a pclk edge, so the access below sets up in the first cycle
        @(posedge ports.pclk);
        #(random_real(0.2, 4.0));
        ports.presetn = 1'b0;
        #(apb_reset_minimum);
        ports.presetn = 1'b1;
        first_access_after_apb_reset(round % 2 == 1 ? 3'(round) : 3'h0);
        after_apb_reset(round % 2 == 1 ? 3'(round) : 3'h0);
        reg_write(REG_IRQ_ENABLE, 32'h0);
        set_parsers(PARSER_AT_ONCE);
        wait_drain();
      end

      // both together, in either order
      for (int round = 0; round < 4; round++) begin
        start_traffic(60);
        wait_cycles(random_range(20, 200));
        #(random_real(0.0, 3.0));
        fork
          clk_reset(reset_minimum + random_real(0.0, 2.0));
          begin
            #(random_real(0.0, 6.0));
            apb_reset(apb_reset_minimum);
            first_access_after_apb_reset();
          end
        join
        after_apb_reset();
        after_clk_reset();
        start_traffic(20);
        wait_drain();
      end

      // a table write in the first ports.pclk cycle after ports.rst_n rises
      pointer = allocate_node();
      write_entry(1, TABLE_NODE, pointer, 64'h0);
      for (int round = 0; round < 6; round++) begin
        old_value = tables.node[1][pointer];
        value = {random32(), random32()};
        load_command(1, TABLE_NODE, pointer, value, 1);
        #(random_real(0.0, 10.0));
        ports.rst_n = 1'b0;
        #(reset_minimum + random_real(0.0, 1.0) * round);
        @(posedge ports.pclk);
        ports.rst_n = 1'b1;
        apb_transfer(1, REG_TBL_CMD, 32'h1, data[31:0], result, 1);
        wait_status_clear();
        read_entry(1, TABLE_NODE, pointer, data);
        if (result == APB_OKAY && data != value)
          fail($sformatf("a write that ended OKAY after rst_n left %h, expected %h", data, value));
        if (result == APB_ERROR && data != old_value)
          fail($sformatf("a write that ended with PSLVERR after rst_n changed the entry to %h",
                         data));
        tables.store(1, TABLE_NODE, pointer, data);
      end
      restore_live();
      start_traffic(30);
      wait_drain();
      check_error_counters();
      check_sentinels();
    endtask

    // ---------------------------------------------------------------------------
    // Table commands met by each reset in each cycle of the handshake

    // Runs one command with a reset asserted at the given offset from its setup edge,
    // then checks the entry and the read data against the allowed outcomes.
    task command_against_reset(bit use_presetn, bit write, int slice, int index,
                                         real offset, real length);
      logic [63:0] old_value;
      logic [63:0] value;
      logic [63:0] data;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] unused;
      int result;
      require_written(slice, TABLE_NODE, index);
      old_value = tables.node[slice][index];
      value = {random32(), random32()};
      load_command(slice, TABLE_NODE, index, value, write);
      @(posedge ports.pclk);
      fork
        apb_transfer(1, REG_TBL_CMD, 32'(write), unused, result, 1);
        begin
          #(offset);
          if (use_presetn)
            apb_reset(length);
          else
            clk_reset(length);
        end
      join
      if (!use_presetn) begin
        if (!write && result == APB_OKAY) begin
          reg_read(REG_TBL_RDATA0, low);
          reg_read(REG_TBL_RDATA1, high);
          if ({high, low} != old_value)
            fail($sformatf("a read met by rst_n at %0.2f ns ended OKAY with %h, entry holds %h",
                           offset, {high, low}, old_value));
        end
        wait_status_clear();
      end else if (!write && result == APB_OKAY) begin
        reg_read(REG_TBL_RDATA0, low);
        reg_read(REG_TBL_RDATA1, high);
        if ({high, low} != old_value)
          fail($sformatf("a read before presetn at %0.2f ns returned %h, entry holds %h", offset,
                         {high, low}, old_value));
      end
      read_entry(slice, TABLE_NODE, index, data);
      if (write) begin
        if (result == APB_OKAY && data != value)
          fail($sformatf("a write met by reset at %0.2f ns ended OKAY but left %h, expected %h",
                         offset, data, value));
        if (data != value && data != old_value)
          fail($sformatf("a write met by reset at %0.2f ns left %h, neither old %h nor new %h",
                         offset, data, old_value, value));
      end else if (data != old_value) begin
        fail($sformatf("a read met by reset at %0.2f ns changed the entry to %h from %h", offset,
                       data, old_value));
      end
      tables.store(slice, TABLE_NODE, index, data);
    endtask

    task measure_command(bit write, output real duration);
      logic [31:0] unused;
      int result;
      real start;
      require_written(0, TABLE_NODE, 200);
      load_command(0, TABLE_NODE, 200, tables.node[0][200], write);
      @(posedge ports.pclk);
      start = $realtime;
      apb_transfer(1, REG_TBL_CMD, 32'(write), unused, result, 1);
      duration = $realtime - start;
      if (result != APB_OKAY)
        fail("a clean table command failed");
    endtask

    task sweep_command(bit use_presetn, bit write, real step);
      real duration;
      real length;
      int iteration;
      measure_command(write, duration);
      iteration = 0;
      length = use_presetn ? apb_reset_minimum : reset_minimum;
      for (real offset = 0.0; offset < duration + 4.0 * pclk_period; offset += step) begin
        command_against_reset(use_presetn, write, iteration % SLICES, 200 + iteration % 2,
                              offset + random_real(0.0, 0.1), length + random_real(0.0, 0.3));
        if (iteration % 16 == 15)
          check_sentinels();
        iteration++;
      end
      $display("%s %s: %0d resets over %0.1f ns", use_presetn ? "presetn" : "rst_n",
               write ? "write" : "read", iteration, duration + 4.0 * pclk_period);
    endtask

    task setup_sweep_nodes();
      for (int s = 0; s < SLICES; s++) begin
        write_entry(s, TABLE_NODE, 200, {random32(), random32()});
        write_entry(s, TABLE_NODE, 201, {random32(), random32()});
      end
    endtask

    task setup_sweep();
      setup_sentinels();
      setup_sweep_nodes();
    endtask

    task test_reset_sweep();
      setup_sweep();
      sweep_command(0, 1, 0.83);
      sweep_command(0, 0, 0.83);
      sweep_command(1, 1, 0.83);
      sweep_command(1, 0, 0.83);
      check_sentinels();
      for (int s = 0; s < SLICES; s++) begin
        check_entry(s, TABLE_NODE, 200);
        check_entry(s, TABLE_NODE, 201);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Run: resets close to the clock edges where they take effect

    logic [13:0] edge_entries [$];

    // Every entry that a command mixed from slice 0 node 5 and slice 3 group
    // head 200 could address: each slice and both tables at either index, and
    // every index between them bit by bit in the two tables named.
    task setup_edge_entries();
      logic [8:0] spread;
      logic [13:0] address;
      edge_entries.delete();
      spread = 9'd5 ^ 9'd200;
      for (int s = 0; s < SLICES; s++)
        for (int t = TABLE_HEAD; t <= TABLE_NODE; t++) begin
          edge_entries.push_back({2'(s), 3'(t), 9'd5});
          edge_entries.push_back({2'(s), 3'(t), 9'd200});
        end
      for (int index = 0; index < 256; index++)
        if ((9'(index) & ~spread) == 9'd0 && index != 5 && index != 200) begin
          edge_entries.push_back({2'd3, 3'(TABLE_HEAD), 9'(index)});
          edge_entries.push_back({2'd0, 3'(TABLE_NODE), 9'(index)});
        end

      // entries already written, such as the sentinels, keep their value
      foreach (edge_entries[i]) begin
        address = edge_entries[i];
        if (!tables.known(address[13:12], address[11:9], address[8:0]))
          write_entry(address[13:12], address[11:9], address[8:0],
                      address[11:9] == TABLE_HEAD ? {32'h0, head_entry(1'b1, 9'(random32()), 21'(random32()))} :
                                                    {random32(), random32()});
      end
    endtask

    task check_edge_entries();
      logic [13:0] address;
      foreach (edge_entries[i]) begin
        address = edge_entries[i];
        check_entry(address[13:12], address[11:9], address[8:0]);
      end
    endtask

    // The last command written slice 0 node 5, so the holding registers still
    // hold it when the TBL_CMD below loads them at its access edge, two pclk
    // edges after its setup edge. presetn falls at the given offset from that
    // load edge. The group head must then hold the old or the new entry, the
    // node its own data, and nothing else may change.
    task presetn_at_load(real offset, ref int ran, ref int skipped);
      logic [63:0] last_data;
      logic [63:0] next_data;
      logic [31:0] old_head;
      logic [63:0] data;
      logic [31:0] unused;
      int result;
      old_head = tables.head[3][200];
      last_data = {random32(), random32()};
      do
        next_data = {~last_data[63:32], head_entry(1'b1, 9'(random32()), 21'(random32()))};
      while (next_data[31:0] == last_data[31:0] || next_data[31:0] == old_head);
      write_entry(0, TABLE_NODE, 5, last_data);
      load_command(3, TABLE_HEAD, 200, next_data, 1);

      @(posedge ports.pclk);
      fork
        apb_transfer(1, REG_TBL_CMD, 32'h1, unused, result, 1);
        begin
          #(2.0 * pclk_period + offset);
          apb_reset(apb_reset_minimum + random_real(0.0, 0.3));
        end
      join

      read_entry(3, TABLE_HEAD, 200, data);
      if (data[31:0] == next_data[31:0])
        ran++;
      else if (data[31:0] == old_head)
        skipped++;
      else
        fail($sformatf("presetn %0.3f ns from the TBL_CMD load edge: slice 3 group head 200 reads %h, neither old %h nor new %h",
                       offset, data[31:0], old_head, next_data[31:0]));
      if (result == APB_OKAY && data[31:0] != next_data[31:0])
        fail($sformatf("presetn %0.3f ns from the TBL_CMD load edge: the command ended OKAY but the group head reads %h",
                       offset, data[31:0]));
      tables.store(3, TABLE_HEAD, 200, {32'h0, data[31:0]});
      read_entry(0, TABLE_NODE, 5, data);
      if (data != last_data)
        fail($sformatf("presetn %0.3f ns from the TBL_CMD load edge: slice 0 node 5 reads %h, last written %h",
                       offset, data, last_data));
      tables.store(0, TABLE_NODE, 5, data);
    endtask

    // rst_n falls at the given offset from a clk edge while replicas and
    // releases stream, and the queue manager keeps offering through the reset.
    // edge_step checks every cycle of the internal reset.
    task rst_n_at_edge(real offset);
      for (int i = 0; i < 40; i++)
        send(make_packet(8'(random_range(2, 8)), 4'hF));
      wait_cycles(random_range(20, 30));
      qm_hold_in_reset = 1;
      @(posedge ports.clk);
      #(clk_period + offset);
      clk_reset(reset_minimum + random_real(0.0, 0.5));
      wait_drain();
      qm_hold_in_reset = 0;
      restore_live();
    endtask

    task test_reset_edges();
      real offsets [$];
      int ran;
      int skipped;

      // presetn from a pclk cycle before the load edge to one after it
      setup_sentinels();
      setup_edge_entries();
      write_entry(3, TABLE_HEAD, 200, {32'h0, head_entry(1'b1, 9'h0AB, 21'h15555)});
      for (int step = -8; step <= 8; step++)
        offsets.push_back(1.25 * step);
      offsets.push_back(-0.02);
      offsets.push_back(-0.003);
      offsets.push_back(-0.001);
      offsets.push_back(0.001);
      offsets.push_back(0.003);
      offsets.push_back(0.02);
      ran = 0;
      skipped = 0;
      foreach (offsets[i])
        presetn_at_load(offsets[i], ran, skipped);
      check_edge_entries();
      check_sentinels();
      $display("presetn around the TBL_CMD load edge: %0d resets, the command ran in %0d and not in %0d",
               offsets.size(), ran, skipped);
      if (ran == 0 || skipped == 0)
        fail("the presetn sweep did not straddle the TBL_CMD load edge");

      // rst_n from 0.3 ns before a clk edge to 0.3 ns after it, in traffic
      setup_ranges();
      setup_overrides(1);
      setup_groups(0, 0);
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'hFFFF);
      set_parsers(PARSER_AT_ONCE);
      offsets = '{-0.3, -0.02, -0.003, -0.001, 0.0, 0.001, 0.003, 0.02, 0.3};
      early_ready = 0;
      early_ready_edge = 0;
      early_release = 0;
      foreach (offsets[i])
        rst_n_at_edge(offsets[i]);
      $display("rst_n around clk edges: %0d resets, qm_ready high in %0d samples up to clk edge %0d of rst_n, a release in %0d",
               offsets.size(), early_ready, early_ready_edge, early_release);
      if (early_ready == 0 || early_release == 0)
        fail("no rst_n met qm_ready or a release high before the internal reset");
      start_traffic(20);
      wait_drain();
      check_error_counters();
      check_sentinels();
    endtask

    // ---------------------------------------------------------------------------
    // Run: a group head command against full-rate traffic that sends nothing in its pipe

    localparam int HEAD_STREAM = 1500;

    task timed_head_write(int slice, int group, logic [8:0] pointer, output int cycles);
      logic [31:0] unused;
      longint start;
      int result;
      load_command(slice, TABLE_HEAD, group, {32'h0, head_entry(1'b1, pointer)}, 1);
      @(posedge ports.pclk);
      start = cycle;
      apb_transfer(1, REG_TBL_CMD, 32'h1, unused, result, 1);
      cycles = int'(cycle - start);
      if (result != APB_OKAY)
        fail($sformatf("group head write to slice %0d ended with %0d", slice, result));
      else
        apply_write(slice, TABLE_HEAD, group, {32'h0, head_entry(1'b1, pointer)});
    endtask

    task test_head_wait();
      logic [15:0] ports [$];
      logic [15:0] ids [$];
      logic [8:0] pointers [$];
      int idle_cycles;
      int cycles;
      int worst;
      int taken_before;
      setup_standard(0, 0);
      set_parsers(PARSER_AT_ONCE);

      // group 50 reaches ports 8 to 15 alone, which are down below
      ports = '{16'hFF00};
      ids = '{16'h0650};
      build_list(50, ports, ids, pointers);
      timed_head_write(0, 60, pointers[0], idle_cycles);
      $display("group head write on an idle slice: %0d clk cycles", idle_cycles);

      worst = 0;
      for (int s = 0; s < SLICES; s++) begin
        set_live(s, 16'h00FF);

        // A stream that sends nothing in the pipe, one packet a cycle. Each of
        // the six one-replica packets in it (group 1, port 1) takes one cycle
        // of the header store for its read, and so leaves one more line of the
        // input buffer in use for as long as the stream lasts. Three group head
        // writes follow, each taking another cycle, so the buffer is full by the
        // last of them at the latest.
        for (int i = 0; i < HEAD_STREAM; i++)
          send(make_packet((i % 20 == 19 && i < 120) ? 8'd1 : 8'd50, 4'h1 << s));
        wait_cycles(150);
        taken_before = accepted_count;
        wait_cycles(100);
        if (accepted_count - taken_before < 95)
          fail($sformatf("slice %0d: the stream took only %0d packets in 100 cycles", s,
                         accepted_count - taken_before));
        for (int command = 0; command < 3; command++) begin
          timed_head_write(s, 60 + s, pointers[0], cycles);
          $display("slice %0d: group head write %0d under the stream took %0d clk cycles, %0d packets still queued",
                   s, command, cycles, qm_queue.size());
          if (cycles - idle_cycles > worst)
            worst = cycles - idle_cycles;
          if (cycles - idle_cycles > TABLE_WAIT_BOUND)
            fail($sformatf("slice %0d: group head write took %0d clk cycles under the stream, %0d over an idle one, bound %0d",
                           s, cycles, cycles - idle_cycles, TABLE_WAIT_BOUND));
        end
        if (qm_queue.size() == 0)
          fail($sformatf("slice %0d: the stream ended before the group head writes", s));
        wait_drain();

        // the new head is in use
        set_live(s, 16'hFFFF);
        check_entry(s, TABLE_HEAD, 60 + s);
        for (int i = 0; i < 4; i++)
          send(make_packet(8'(60 + s), 4'h1 << s));
        wait_drain();
      end
      $display("FIGURE head_wait_cycles %0d", worst);
      check_error_counters();
      check_sentinels();
    endtask

    // ---------------------------------------------------------------------------
    // Run: directed cases

    task test_directed();
      logic [15:0] ports [$];
      logic [15:0] ids [$];
      logic [8:0] pointers [$];
      int latency;
      int count;
      real duration;
      logic [63:0] data;
      packet_t packet;
      setup_standard(0, 1);
      set_parsers(PARSER_AT_ONCE);

      // one live port, then five nodes whose ports are down
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'h03FF);
      ports = '{16'h0010, 16'h0400, 16'h0800, 16'h1000, 16'h2000, 16'h4000};
      ids = '{16'h0500, 16'h0501, 16'h0502, 16'h0503, 16'h0504, 16'h0505};
      build_list(30, ports, ids, pointers);
      ports = '{16'h0010, 16'h0400, 16'h0800, 16'h1000, 16'h2000, 16'h0020};
      build_list(31, ports, ids, pointers);
      wait_cycles(20);
      probe_reset();
      packet = make_packet(8'd30, 4'hF);
      send(packet);
      wait_drain();
      for (int p = 0; p < SLICES; p++) begin
        latency = int'(probe_first[p] - last_accept_cycle);
        if (probe_first[p] < 0 || latency > 11)
          fail($sformatf("pipe %0d: first replica %0d cycles after acceptance", p, latency));
        if (release_cycle[packet.desc[27:0]] <= probe_first[p])
          fail($sformatf("pipe %0d released the packet with its first replica", p));
      end
      send(make_packet(8'd31, 4'hF));
      send(make_packet(8'd30, 4'hF));
      wait_drain();

      // A live port, then 0 to 5 nodes that mask to nothing before the end node,
      // so in one of them the walk ends in the cycle where the replica leaves.
      // That packet must still be released once, after its replica.
      for (int empty = 0; empty <= 5; empty++) begin
        ports = '{16'h0010};
        ids = '{16'h0580};
        for (int k = 0; k <= empty; k++) begin
          ports.push_back(16'h0400 << (k % 6));
          ids.push_back(16'h0581 + 16'(k));
        end
        build_list(32 + empty, ports, ids, pointers);
      end
      for (int round = 0; round < 3; round++) begin
        if (round == 2)
          set_parsers(PARSER_RANDOM, 60);
        for (int empty = 0; empty <= 5; empty++) begin
          send(make_packet(8'(32 + empty), 4'hF));
          if (round == 0)
            wait_drain();
        end
        wait_drain();
      end
      set_parsers(PARSER_AT_ONCE);
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'hFFFF);

      // two releases that qualify on one lane in one cycle
      ports = '{16'h8000};
      ids = '{16'h0560};
      build_list(41, ports, ids, pointers);
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'h7FFF);
      for (int replicas = 1; replicas <= 4; replicas++) begin
        for (int gap = 0; gap < 4; gap++) begin
          send(make_packet(8'(replicas), 4'hF));
          send(make_packet(8'd41, 4'hF), gap);
          send(make_packet(8'd41, 4'hF));
        end
      end
      wait_drain();
      for (int s = 0; s < SLICES; s++)
        set_live(s, 16'hFFFF);

      // one port per node still sends one replica a cycle
      rate_reset();
      rate_active = 1;
      for (int i = 0; i < 150; i++)
        send(make_packet(8'(16 + random_range(2, 8)), 4'hF));
      wait_drain();
      rate_active = 0;
      for (int p = 0; p < SLICES; p++)
        if (rate_permille(p) < 1000)
          fail($sformatf("pipe %0d reads %0d per mille with one port per node", p,
                         rate_permille(p)));

      // an override read from APB stalls slice 1's merge for a cycle
      rate_reset();
      rate_active = 1;
      for (int i = 0; i < 200; i++)
        send(make_packet(8'(random_range(2, 8)), 4'hF));
      wait_cycles(150);
      read_entry(1, TABLE_OVERRIDE, {4'd1, 4'd3}, data);
      if (data != tables.over[1][{4'd1, 4'd3}])
        fail($sformatf("override read under traffic returned %h", data));
      wait_drain();
      rate_active = 0;
      for (int p = 0; p < SLICES; p++) begin
        $display("pipe %0d with an override read in slice 1: %0d per mille", p, rate_permille(p));
        if (p == 1 && rate_permille(p) >= 1000)
          fail("slice 1 reads 1000 per mille although an APB read stalled its merge");
        if (p != 1 && rate_permille(p) < 1000)
          fail($sformatf("pipe %0d reads %0d per mille next to slice 1's stall", p,
                         rate_permille(p)));
      end

      // unequal counts between pipes, no rate target
      for (int s = 0; s < SLICES; s++)
        write_entry(s, TABLE_HEAD, 42, tables.head[s][s == 0 ? 8 : 2]);
      for (int i = 0; i < 60; i++)
        send(make_packet(8'd42, 4'hF));
      wait_drain();

      // groups 129 to 136 walk the chains of groups 18 to 24, not the lists of
      // groups 1 to 8 that share their low seven bits
      for (int group = 1; group <= 8; group++)
        for (int s = 0; s < SLICES; s++)
          write_entry(s, TABLE_HEAD, 128 + group, tables.head[s][18 + group % 7]);
      for (int group = 1; group <= 8; group++) begin
        send(make_packet(8'(group), 4'hF));
        send(make_packet(8'(128 + group), 4'hF));
      end
      wait_drain();
      check_entry(0, TABLE_HEAD, 1);
      check_entry(3, TABLE_HEAD, 136);

      // a finished read met by ports.rst_n just after ports.pclk's first synchronizer takes the acknowledge
      setup_sweep_nodes();
      measure_command(0, duration);
      count = int'(duration / pclk_period) + 1;
      for (int round = 0; round < 3; round++)
        for (int edge_number = 0; edge_number <= count; edge_number++)
          command_against_reset(0, 0, edge_number % SLICES, 200 + round % 2,
                                edge_number * pclk_period + 2.0 + random_real(-0.3, 0.3),
                                reset_minimum);
      restore_live();
      start_traffic(20);
      wait_drain();
      check_error_counters();
      check_sentinels();
    endtask

    function new(virtual rmr_ports ports_handle);
      ports = ports_handle;
      ports.rst_n = 1'b0;
      ports.presetn = 1'b0;
      ports.qm_valid = 1'b0;
      ports.qm_desc = '0;
      ports.qm_hdr = '0;
      ports.apb_psel = 1'b0;
      ports.apb_penable = 1'b0;
      ports.apb_pwrite = 1'b0;
      ports.apb_paddr = '0;
      ports.apb_pwdata = '0;
      ports.rep_credit = '0;
    endfunction

    task monitor();
      forever begin
        @(posedge ports.clk);
        edge_step();
      end
    endtask

    task run();
      int seed;
      string names [$];
      int start;
      tables = new();
      alt_tables = new();
      for (int p = 0; p < SLICES; p++) begin
        cursor[p] = 0;
        expected_parity[p] = 0;
        expected_walk[p] = 0;
        replica_count[p] = 0;
        release_count[p] = 0;
        parser_mode[p] = PARSER_AT_ONCE;
        parser_percent[p] = 100;
        parser_held[p] = 0;
        parser_own_reset[p] = 0;
        parser_reset[p] = 0;
        probe_first[p] = -1;
      end
      rate_reset();
      trace = $test$plusargs("trace");
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      run_seed = seed;
      reseed(seed);
      if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 0.8889;
      reset_minimum = 4.0 * pclk_period + 0.05;
      if (8.0 * clk_period > reset_minimum)
        reset_minimum = 8.0 * clk_period + 0.05;
      apb_reset_minimum = 7.0 * pclk_period + 0.05;

      fork
        monitor();
        watch_clk_reset();
        watch_apb_reset();
      join_none

      // power-up resets
      #(apb_reset_minimum + random_real(0.0, 10.0));
      ports.presetn = 1'b1;
      #(random_real(5.0, 10.0));
      ports.rst_n = 1'b1;
      wait_cycles(10);

      // a list such as +test=reset_sweep,reset_edges runs its tests in turn
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        case (names[i])
          "workload":    test_workload();
          "model":       test_model();
          "random":      test_random();
          "tables":      test_tables();
          "errors":      test_errors();
          "credits":     test_credits();
          "live":        test_live();
          "apb":         test_apb();
          "resets":      test_resets();
          "reset_sweep": test_reset_sweep();
          "reset_edges": test_reset_edges();
          "head_wait":   test_head_wait();
          "directed":    test_directed();
          default:       fail($sformatf("unknown test %s", names[i]));
        endcase
      end

      wait_drain();
      if (tables.unknown_uses != 0)
        fail("bench: some packet used a table entry that was never written");
      $display("%s: %0d packets accepted, replicas per pipe %0d %0d %0d %0d, %0d cycles",
               test_name, accepted_count, replica_count[0], replica_count[1], replica_count[2],
               replica_count[3], cycle);
      $display("%0d slice table commands timed at APB, the slowest %0d clk cycles over the fastest (%0d)",
               table_timed, table_slowest, table_fastest);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    endtask
  endclass

endpackage
