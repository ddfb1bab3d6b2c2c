// Reference tables and expected replicas for the Embroidery-RMR testbench
package rmr_tb_pkg;

  localparam int SLICES = 4;
  localparam int PORTS = 16;
  localparam int PARSER_DEPTH = 8;
  localparam int SLICE_PACKETS = 16;
  localparam int WALK_LIMIT = 512;
  localparam int COUNTER_MAX = 16'hFFFF;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_TBL_ADDR   = 12'h010;
  localparam logic [11:0] REG_TBL_WDATA0 = 12'h014;
  localparam logic [11:0] REG_TBL_WDATA1 = 12'h018;
  localparam logic [11:0] REG_TBL_CMD    = 12'h01C;
  localparam logic [11:0] REG_TBL_RDATA0 = 12'h020;
  localparam logic [11:0] REG_TBL_RDATA1 = 12'h024;
  localparam logic [31:0] ID_VALUE       = 32'h524D_0001;

  localparam int TABLE_HEAD = 0;
  localparam int TABLE_NODE = 1;
  localparam int TABLE_OVERRIDE = 2;
  localparam int TABLE_RANGE = 3;
  localparam int TABLE_CONTROL = 4;

  localparam int CONTROL_LIVE = 0;
  localparam int CONTROL_ERRORS = 1;
  localparam int CONTROL_FENCE = 2;

  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;

  typedef logic [303:0] replica_t;

  typedef struct packed {
    logic [63:0]  desc;
    logic [239:0] hdr;
  } packet_t;

  // one expected replica: either word is accepted
  typedef struct packed {
    replica_t first;
    replica_t second;
  } choice_t;

  function automatic int table_size(int table_number);
    case (table_number)
      TABLE_HEAD:     return 256;
      TABLE_NODE:     return 512;
      TABLE_OVERRIDE: return 256;
      TABLE_RANGE:    return 16;
      TABLE_CONTROL:  return 3;
      default:        return 0;
    endcase
  endfunction

  // entry builders
  function automatic logic [31:0] head_entry(logic valid, logic [8:0] pointer,
                                             logic [20:0] unused = '0, bit bad_parity = 0);
    logic [30:0] body;
    body = {unused, valid, pointer};
    return {(^body) ^ bad_parity, body};
  endfunction

  function automatic logic [63:0] node_entry(logic [15:0] id, logic [15:0] ports, logic [8:0] next,
                                             logic last, logic [20:0] unused = '0,
                                             bit bad_parity = 0);
    logic [62:0] body;
    body = {unused, last, next, ports, id};
    return {(^body) ^ bad_parity, body};
  endfunction

  function automatic logic [63:0] override_entry(logic [47:0] values, logic [5:0] mask,
                                                 logic [4:0] offset, logic [3:0] unused = '0,
                                                 bit bad_parity = 0);
    logic [62:0] body;
    body = {unused, offset, mask, values};
    return {(^body) ^ bad_parity, body};
  endfunction

  function automatic logic [20:0] range_entry(logic valid, logic [15:0] boundary,
                                              logic [3:0] class_number);
    return {valid, class_number, boundary};
  endfunction

  function automatic logic [63:0] descriptor(logic [27:0] handle, logic [3:0] pipes,
                                             logic [7:0] group, logic [5:0] ingress,
                                             logic prune = 0, logic xid_en = 0,
                                             logic [15:0] xid = '0);
    return {pipes, group, ingress, xid, xid_en, prune, handle};
  endfunction

  function automatic replica_t replica_word(logic [239:0] header, logic [27:0] handle,
                                            logic [15:0] id, logic [3:0] port,
                                            logic [3:0] class_number, logic [5:0] ingress,
                                            logic first, logic applied);
    logic [59:0] meta;
    meta = {applied, first, ingress, class_number, port, id, handle};
    return {^header[239:160], ^header[159:80], ^header[79:0], ^meta, meta, header};
  endfunction

  function automatic string replica_text(replica_t word);
    return $sformatf("handle %h id %h port %0d class %0d ingress %0d first %b applied %b parity %b header %h",
                     word[267:240], word[283:268], word[287:284], word[291:288], word[297:292],
                     word[298], word[299], word[303:300], word[239:0]);
  endfunction

  // Shadow of every slice's tables, with a flag per entry that software has written.
  class rmr_tables;
    logic [31:0] head [SLICES][256];
    logic [63:0] node [SLICES][512];
    logic [63:0] over [SLICES][256];
    logic [20:0] ranges [SLICES][16];
    logic [15:0] live [SLICES];
    bit head_known [SLICES][256];
    bit node_known [SLICES][512];
    bit over_known [SLICES][256];
    bit range_known [SLICES][16];
    int unknown_uses;

    function new();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 256; i++) begin
          head[s][i] = '0;
          over[s][i] = '0;
          head_known[s][i] = 0;
          over_known[s][i] = 0;
        end
        for (int i = 0; i < 512; i++) begin
          node[s][i] = '0;
          node_known[s][i] = 0;
        end
        for (int i = 0; i < 16; i++) begin
          ranges[s][i] = '0;
          range_known[s][i] = 0;
        end
        live[s] = '0;
      end
      unknown_uses = 0;
    endfunction

    function void copy_from(rmr_tables other);
      head = other.head;
      node = other.node;
      over = other.over;
      ranges = other.ranges;
      live = other.live;
      head_known = other.head_known;
      node_known = other.node_known;
      over_known = other.over_known;
      range_known = other.range_known;
    endfunction

    function void store(int slice, int table_number, int index, logic [63:0] data);
      case (table_number)
        TABLE_HEAD: begin
          head[slice][index] = data[31:0];
          head_known[slice][index] = 1;
        end
        TABLE_NODE: begin
          node[slice][index] = data;
          node_known[slice][index] = 1;
        end
        TABLE_OVERRIDE: begin
          over[slice][index] = data;
          over_known[slice][index] = 1;
        end
        TABLE_RANGE: begin
          ranges[slice][index] = data[20:0];
          range_known[slice][index] = 1;
        end
        default: ;
      endcase
    endfunction

    function logic [63:0] read_value(int slice, int table_number, int index);
      case (table_number)
        TABLE_HEAD:     return {32'h0, head[slice][index]};
        TABLE_NODE:     return node[slice][index];
        TABLE_OVERRIDE: return over[slice][index];
        TABLE_RANGE:    return {43'h0, ranges[slice][index]};
        default:        return '0;
      endcase
    endfunction

    function bit known(int slice, int table_number, int index);
      case (table_number)
        TABLE_HEAD:     return head_known[slice][index];
        TABLE_NODE:     return node_known[slice][index];
        TABLE_OVERRIDE: return over_known[slice][index];
        TABLE_RANGE:    return range_known[slice][index];
        default:        return 0;
      endcase
    endfunction

    // highest-numbered valid entry at or below the ID, else the highest-numbered valid entry
    function logic [3:0] class_of(int slice, logic [15:0] id);
      logic [3:0] below;
      logic [3:0] wrap;
      bit found_below;
      bit found_any;
      below = '0;
      wrap = '0;
      found_below = 0;
      found_any = 0;
      for (int i = 0; i < 16; i++) begin
        if (!range_known[slice][i])
          unknown_uses++;
        if (ranges[slice][i][20]) begin
          found_any = 1;
          wrap = ranges[slice][i][19:16];
          if (ranges[slice][i][15:0] <= id) begin
            found_below = 1;
            below = ranges[slice][i][19:16];
          end
        end
      end
      if (found_below)
        return below;
      if (found_any)
        return wrap;
      return '0;
    endfunction

    function replica_t build(int slice, logic [63:0] desc, logic [239:0] hdr, logic [15:0] id,
                             int port, logic first, ref int parity_errors);
      logic [3:0] class_number;
      logic [63:0] entry;
      logic [239:0] merged;
      logic applied;
      int position;
      class_number = class_of(slice, id);
      entry = over[slice][{class_number, port[3:0]}];
      if (!over_known[slice][{class_number, port[3:0]}])
        unknown_uses++;
      merged = hdr;
      applied = 0;
      if (^entry) begin
        parity_errors++;
      end else begin
        applied = entry[53:48] != 0;
        for (int i = 0; i < 6; i++) begin
          position = int'(entry[58:54]) + i;
          if (entry[48 + i] && position <= 29)
            merged[8 * position +: 8] = entry[8 * i +: 8];
        end
      end
      return replica_word(merged, desc[27:0], id, port[3:0], class_number, desc[51:46], first,
                          applied);
    endfunction

    // The replicas of one packet in one pipe, in order, and the errors that it counts.
    function void expect_pipe(int slice, logic [63:0] desc, logic [239:0] hdr,
                              ref replica_t replicas[$], ref int parity_errors,
                              ref int walk_errors);
      logic [31:0] head_word;
      logic [63:0] node_word;
      logic [8:0] pointer;
      logic [15:0] ports;
      int visited;
      replicas.delete();
      parity_errors = 0;
      walk_errors = 0;
      head_word = head[slice][desc[59:52]];
      if (!head_known[slice][desc[59:52]])
        unknown_uses++;
      if (^head_word) begin
        parity_errors++;
        return;
      end
      if (!head_word[9])
        return;
      pointer = head_word[8:0];
      visited = 0;
      forever begin
        if (visited == WALK_LIMIT) begin
          walk_errors++;
          return;
        end
        node_word = node[slice][pointer];
        if (!node_known[slice][pointer])
          unknown_uses++;
        visited++;
        if (^node_word) begin
          parity_errors++;
          return;
        end
        if (!(desc[29] && node_word[15:0] == desc[45:30])) begin
          ports = node_word[31:16] & live[slice];
          if (desc[28] && desc[51:50] == slice[1:0])
            ports[desc[49:46]] = 1'b0;
          for (int port = 0; port < PORTS; port++)
            if (ports[port])
              replicas.push_back(build(slice, desc, hdr, node_word[15:0], port,
                                       replicas.size() == 0, parity_errors));
        end
        if (node_word[41])
          return;
        pointer = node_word[40:32];
      end
    endfunction
  endclass

  // What one pipe still expects of one packet. Two alternatives cover a list that
  // software changed while the packet was in flight, and each replica may also carry
  // a second accepted word for a range or override entry written under traffic.
  class rmr_expected;
    logic [27:0] handle;
    int pipe;
    choice_t choices [2][$];
    bit alive [2];
    int alternatives;
    int position;
    bit released;
    longint accepted_cycle;

    // takes the whole descriptor: Verilator 5.046 passes a part select to new unmasked
    function new(logic [63:0] desc, int pipe_number, longint cycle);
      handle = desc[27:0];
      pipe = pipe_number;
      alternatives = 0;
      alive[0] = 0;
      alive[1] = 0;
      position = 0;
      released = 0;
      accepted_cycle = cycle;
    endfunction

    function void add(replica_t first_words[$], replica_t second_words[$]);
      choice_t choice;
      for (int i = 0; i < first_words.size(); i++) begin
        choice.first = first_words[i];
        choice.second = (i < second_words.size()) ? second_words[i] : first_words[i];
        choices[alternatives].push_back(choice);
      end
      alive[alternatives] = 1;
      alternatives++;
    endfunction

    function bit accepts(replica_t word);
      bit any;
      any = 0;
      for (int a = 0; a < alternatives; a++) begin
        if (alive[a]) begin
          if (position < choices[a].size() &&
              (choices[a][position].first == word || choices[a][position].second == word))
            any = 1;
          else
            alive[a] = 0;
        end
      end
      if (any)
        position++;
      return any;
    endfunction

    // keep only the alternatives that have sent every replica
    function bit complete();
      bit any;
      any = 0;
      for (int a = 0; a < alternatives; a++) begin
        if (alive[a] && choices[a].size() == position)
          any = 1;
        else
          alive[a] = 0;
      end
      return any;
    endfunction

    function bit may_be_complete();
      for (int a = 0; a < alternatives; a++)
        if (alive[a] && choices[a].size() == position)
          return 1;
      return 0;
    endfunction

    function string next_text();
      for (int a = 0; a < alternatives; a++)
        if (position < choices[a].size())
          return replica_text(choices[a][position].first);
      return "no further replica";
    endfunction
  endclass

endpackage
