// Reference model of the lookup block: tables, results, counters and the sticky flag
package usid_model_pkg;

  localparam int ACTION_CODE_BITS = 34;
  localparam int MEMBER_CODE_BITS = 32;

  // Event window of a lookup, in core cycles after its header cycle
  localparam int EVENT_FIRST = 1;
  localparam int EVENT_LAST = 24;

  // Counter order, as at offsets 0x20 to 0x3C
  localparam int CNT_LOCAL_CORR = 0;
  localparam int CNT_LOCAL_UNCORR = 1;
  localparam int CNT_WIDE_CORR = 2;
  localparam int CNT_WIDE_UNCORR = 3;
  localparam int CNT_MEMBER_CORR = 4;
  localparam int CNT_MEMBER_UNCORR = 5;
  localparam int CNT_PROTOCOL = 6;
  localparam int CNT_UPDATES = 7;
  localparam int NUM_COUNTERS = 8;

  // The SEC-DED error counters hold here, the last two wrap at 65,536
  localparam int COUNTER_MAX = 65535;

  function automatic bit counter_saturates(int counter);
    return counter < CNT_PROTOCOL;
  endfunction

  // Three-valued flag
  localparam byte FLAG_LOW = 0;
  localparam byte FLAG_HIGH = 1;
  localparam byte FLAG_EITHER = 2;

  typedef struct packed {
    logic         valid;
    logic [2:0]   kind;
    logic [127:0] dst;
    logic [15:0]  meta;
    logic [25:0]  arg;
    logic [1:0]   err;
  } result_t;

  typedef struct {
    result_t result;
    bit      unknown;
    int      events[NUM_COUNTERS];
  } lookup_t;

  // CRC-32 of the flow key, bit 187 first
  function automatic logic [31:0] crc32_key(logic [187:0] key);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 187; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [9:0] member_index(logic [31:0] hash, logic [10:0] count, logic [9:0] base);
    logic [42:0] sum;
    sum = 43'(hash) * 43'(count) + (43'(base) << 32);
    return sum[41:32];
  endfunction

  // Extended Hamming code, one function pair for both word sizes
  function automatic bit is_check_position(int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic logic [63:0] secded_encode(logic [31:0] data, int code_bits);
    logic [63:0] code;
    int next;
    int syndrome;
    code = '0;
    next = 0;
    for (int p = 3; p < code_bits; p++) begin
      if (!is_check_position(p)) begin
        code[p] = data[next];
        next++;
      end
    end
    syndrome = 0;
    for (int p = 1; p < code_bits; p++) begin
      if (code[p]) begin
        syndrome = syndrome ^ p;
      end
    end
    for (int c = 1; c < code_bits; c = c * 2) begin
      code[c] = (syndrome & c) != 0;
    end
    code[0] = ^code;
    return code;
  endfunction

  function automatic void secded_decode(input logic [63:0] word, input int code_bits,
                                        output logic [31:0] data, output logic [1:0] status);
    logic [63:0] code;
    int syndrome;
    bit parity;
    int next;
    code = word;
    syndrome = 0;
    parity = 0;
    for (int p = 0; p < code_bits; p++) begin
      if (code[p]) begin
        syndrome = syndrome ^ p;
        parity = !parity;
      end
    end
    if (syndrome == 0 && !parity) begin
      status = 2'b00;
    end else if (parity && syndrome < code_bits) begin
      status = 2'b01;
      code[syndrome] = !code[syndrome];
    end else begin
      status = 2'b10;
    end
    data = '0;
    next = 0;
    for (int p = 3; p < code_bits; p++) begin
      if (!is_check_position(p)) begin
        data[next] = code[p];
        next++;
      end
    end
  endfunction

  function automatic logic [33:0] encode_action(logic [26:0] data);
    return 34'(secded_encode(32'(data), ACTION_CODE_BITS));
  endfunction

  function automatic logic [31:0] encode_member(logic [25:0] data);
    return 32'(secded_encode(32'(data), MEMBER_CODE_BITS));
  endfunction

  function automatic logic [1:0] worse(logic [1:0] a, logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  class usid_model;

    int num_ranges;

    // Table contents, the same in every copy
    logic [33:0] local_word[1024];
    bit          local_known[1024];
    logic [33:0] wide_word[512];
    bit          wide_known[512];
    logic [31:0] member_word[1024];
    bit          member_known[1024];
    logic [43:0] range_entry[64];
    logic [32:0] block_entry[4];

    // Counter events: cycle window and amount
    int event_first[NUM_COUNTERS][$];
    int event_last[NUM_COUNTERS][$];
    int event_low[NUM_COUNTERS][$];
    int event_high[NUM_COUNTERS][$];

    // Interrupt flag, one value per core cycle
    bit  uncorr_header[int];
    int  clear_first[$];
    int  clear_last[$];
    byte flag_history[int];
    int  flag_reset_first;
    int  flag_reset_last;

    function new(int ranges);
      num_ranges = ranges;
      for (int i = 0; i < 1024; i++) begin
        local_word[i] = '0;
        local_known[i] = 0;
        member_word[i] = '0;
        member_known[i] = 0;
      end
      for (int i = 0; i < 512; i++) begin
        wide_word[i] = '0;
        wide_known[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        range_entry[i] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        block_entry[i] = '0;
      end
      flag_reset_first = -1;
      flag_reset_last = -1;
    endfunction

    // Ranges and blocks lose their valid bits; tables survive
    function void core_reset();
      for (int i = 0; i < 64; i++) begin
        range_entry[i][43] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        block_entry[i][32] = 1'b0;
      end
    endfunction

    // Returns 0 for a command that writes nothing
    function bit apply_update(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, bit raw);
      case (table_code)
        3'd0: begin
          local_word[index] = raw ? data[33:0] : encode_action(data[26:0]);
          local_known[index] = 1;
        end
        3'd1: begin
          wide_word[index[8:0]] = raw ? data[33:0] : encode_action(data[26:0]);
          wide_known[index[8:0]] = 1;
        end
        3'd2: begin
          member_word[index] = raw ? data[31:0] : encode_member(data[25:0]);
          member_known[index] = 1;
        end
        3'd3: begin
          if (index[5:0] >= num_ranges) begin
            return 0;
          end
          range_entry[index[5:0]] = data;
        end
        3'd4: begin
          block_entry[index[1:0]] = data[32:0];
        end
        default: begin
          return 0;
        end
      endcase
      return 1;
    endfunction

    function lookup_t lookup(logic [127:0] dst, logic [187:0] key, logic [15:0] meta);
      lookup_t out;
      bit block_hit;
      int range_hit;
      logic [15:0] usid;
      logic [15:0] argument;
      logic [43:0] range;
      bit wide;
      logic [33:0] action_code;
      logic [31:0] action_data;
      logic [1:0] action_status;
      logic [1:0] code;
      logic [20:0] param;
      logic [9:0] index;
      logic [127:0] shifted;
      logic [31:0] member_data;
      logic [1:0] member_status;

      for (int i = 0; i < NUM_COUNTERS; i++) begin
        out.events[i] = 0;
      end
      out.unknown = 0;
      out.result = '0;
      out.result.valid = 1'b1;
      out.result.kind = 3'd0;
      out.result.dst = dst;
      out.result.meta = meta;

      // Block and range
      block_hit = 0;
      for (int b = 0; b < 4; b++) begin
        if (block_entry[b][32] && block_entry[b][31:0] == dst[127:96]) begin
          block_hit = 1;
        end
      end
      usid = dst[95:80];
      argument = dst[79:64];
      range_hit = -1;
      for (int r = num_ranges - 1; r >= 0; r--) begin
        if (range_entry[r][43] && range_entry[r][15:0] <= usid && usid <= range_entry[r][31:16]) begin
          range_hit = r;
        end
      end
      if (!block_hit || range_hit < 0) begin
        return out;
      end

      // Action word
      range = range_entry[range_hit];
      wide = range[42];
      if (wide) begin
        index = 10'((range[40:32] + argument) % 512);
        action_code = wide_word[index[8:0]];
        out.unknown = !wide_known[index[8:0]];
      end else begin
        index = 10'(range[41:32] + usid - range[15:0]);
        action_code = local_word[index];
        out.unknown = !local_known[index];
      end
      secded_decode(64'(action_code), ACTION_CODE_BITS, action_data, action_status);
      if (action_status == 2'b01) begin
        out.events[wide ? CNT_WIDE_CORR : CNT_LOCAL_CORR] = 1;
      end
      if (action_status == 2'b10) begin
        out.events[wide ? CNT_WIDE_UNCORR : CNT_LOCAL_UNCORR] = 1;
        out.result.kind = 3'd4;
        out.result.err = 2'b10;
        return out;
      end
      out.result.err = action_status;
      if (!action_data[26] || action_data[25:24] == 2'd3) begin
        return out;
      end

      code = action_data[25:24];
      param = action_data[20:0];
      shifted = wide ? {dst[127:96], dst[63:0], 32'h0} : {dst[127:96], dst[79:0], 16'h0};
      case (code)
        2'd0: begin
          out.result.kind = 3'd1;
          out.result.dst = shifted;
          out.result.arg = 26'(param[15:0]);
        end
        2'd1: begin
          out.result.kind = 3'd2;
          out.result.arg = 26'(param[15:0]);
        end
        default: begin
          index = member_index(crc32_key(key), param[20:10], param[9:0]);
          if (!member_known[index]) begin
            out.unknown = 1;
          end
          secded_decode(64'(member_word[index]), MEMBER_CODE_BITS, member_data, member_status);
          if (member_status == 2'b01) begin
            out.events[CNT_MEMBER_CORR] = 1;
          end
          if (member_status == 2'b10) begin
            out.events[CNT_MEMBER_UNCORR] = 1;
            out.result.kind = 3'd4;
            out.result.err = 2'b10;
            return out;
          end
          out.result.kind = 3'd3;
          out.result.dst = shifted;
          out.result.arg = member_data[25:0];
          out.result.err = worse(action_status, member_status);
        end
      endcase
      return out;
    endfunction

    // The same lookup with one more update applied, tables left as they were
    function lookup_t lookup_after(logic [2:0] table_code, logic [9:0] index, logic [43:0] data, bit raw,
                                   logic [127:0] dst, logic [187:0] key, logic [15:0] meta);
      logic [33:0] saved_local;
      bit          saved_local_known;
      logic [33:0] saved_wide;
      bit          saved_wide_known;
      logic [31:0] saved_member;
      bit          saved_member_known;
      logic [43:0] saved_range;
      logic [32:0] saved_block;
      lookup_t out;

      saved_local = local_word[index];
      saved_local_known = local_known[index];
      saved_wide = wide_word[index[8:0]];
      saved_wide_known = wide_known[index[8:0]];
      saved_member = member_word[index];
      saved_member_known = member_known[index];
      saved_range = range_entry[index[5:0]];
      saved_block = block_entry[index[1:0]];

      void'(apply_update(table_code, index, data, raw));
      out = lookup(dst, key, meta);

      local_word[index] = saved_local;
      local_known[index] = saved_local_known;
      wide_word[index[8:0]] = saved_wide;
      wide_known[index[8:0]] = saved_wide_known;
      member_word[index] = saved_member;
      member_known[index] = saved_member_known;
      range_entry[index[5:0]] = saved_range;
      block_entry[index[1:0]] = saved_block;
      return out;
    endfunction

    // Counters

    function void add_event(int counter, int first, int last, int low, int high);
      if (high == 0) begin
        return;
      end
      event_first[counter].push_back(first);
      event_last[counter].push_back(last);
      event_low[counter].push_back(low);
      event_high[counter].push_back(high);
    endfunction

    // Events of one valid lookup whose header was at the pins in cycle
    function void add_lookup_events(int cycle, int events[NUM_COUNTERS]);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        add_event(i, cycle + EVENT_FIRST, cycle + EVENT_LAST, events[i], events[i]);
      end
      if (events[CNT_LOCAL_UNCORR] + events[CNT_WIDE_UNCORR] + events[CNT_MEMBER_UNCORR] > 0) begin
        uncorr_header[cycle] = 1;
      end
    endfunction

    // A counter read may return any value between these two: every event
    // sure to have counted by first_cycle, and every event that may have
    // counted by last_cycle. The error counters clamp both at COUNTER_MAX.
    // CNT_PROTOCOL and CNT_UPDATES wrap, so a read of either is compared
    // modulo 2**16.
    function void counter_bounds(int counter, int first_cycle, int last_cycle, output int low, output int high);
      low = 0;
      high = 0;
      for (int i = 0; i < event_first[counter].size(); i++) begin
        if (event_last[counter][i] <= first_cycle) begin
          low += event_low[counter][i];
        end
        if (event_first[counter][i] <= last_cycle) begin
          high += event_high[counter][i];
        end
      end
      if (counter_saturates(counter)) begin
        low = (low > COUNTER_MAX) ? COUNTER_MAX : low;
        high = (high > COUNTER_MAX) ? COUNTER_MAX : high;
      end
    endfunction

    function void clear_counters();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        event_first[i].delete();
        event_last[i].delete();
        event_low[i].delete();
        event_high[i].delete();
      end
    endfunction

    // Interrupt flag

    // A clear may land anywhere from the write's address phase to its
    // response, so the window opens before its end is known
    function void open_clear(int first_cycle);
      clear_first.push_back(first_cycle);
      clear_last.push_back(1 << 30);
    endfunction

    function void close_clear(int last_cycle);
      if (clear_last.size() > 0) begin
        clear_last[clear_last.size() - 1] = last_cycle;
      end
    endfunction

    // The core reset clears the flag at some edge in this window
    function void flag_reset(int first_cycle, int last_cycle);
      flag_reset_first = first_cycle;
      flag_reset_last = last_cycle;
      uncorr_header.delete();
    endfunction

    function bit clear_possible(int first_cycle, int last_cycle);
      foreach (clear_first[i]) begin
        if (clear_first[i] <= last_cycle && clear_last[i] >= first_cycle) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit uncorr_at(int cycle);
      return uncorr_header.exists(cycle) && uncorr_header[cycle];
    endfunction

    // Flag value during a core cycle, from the headers up to the cycle before.
    // An event of the header at cycle t lands at t + x for one fixed unknown x
    // in the event window, so an event is sure in a cycle only when every
    // header of the window had one.
    function byte flag_step(int cycle);
      bit event_any;
      bit event_all;
      bit clearing;
      byte previous;
      byte value;

      event_any = 0;
      event_all = 1;
      for (int x = EVENT_FIRST; x <= EVENT_LAST; x++) begin
        if (uncorr_at(cycle - x)) begin
          event_any = 1;
        end else begin
          event_all = 0;
        end
      end
      clearing = clear_possible(cycle, cycle);
      previous = flag_history.exists(cycle - 1) ? flag_history[cycle - 1] : FLAG_LOW;

      if (event_all) begin
        value = FLAG_HIGH;
      end else if (!event_any) begin
        value = !clearing ? previous : (previous == FLAG_LOW ? FLAG_LOW : FLAG_EITHER);
      end else begin
        value = (!clearing && previous == FLAG_HIGH) ? FLAG_HIGH : FLAG_EITHER;
      end

      // A clear window that has closed with no event inside it has cleared
      foreach (clear_last[i]) begin
        if (clear_last[i] == cycle - 1 && !event_any) begin
          value = FLAG_LOW;
          for (int c = clear_first[i]; c < cycle; c++) begin
            for (int x = EVENT_FIRST; x <= EVENT_LAST; x++) begin
              if (uncorr_at(c - x)) begin
                value = FLAG_EITHER;
              end
            end
          end
        end
      end

      // An event window that has closed with no clear inside it has set
      if (uncorr_at(cycle - EVENT_LAST - 1)) begin
        if (!clear_possible(cycle - EVENT_LAST, cycle - 1)) begin
          value = FLAG_HIGH;
        end
      end

      if (flag_reset_first >= 0 && cycle >= flag_reset_first) begin
        value = (cycle > flag_reset_last) ? FLAG_LOW : FLAG_EITHER;
        if (cycle > flag_reset_last) begin
          flag_reset_first = -1;
        end
      end

      flag_history[cycle] = value;
      if (flag_history.exists(cycle - 200)) begin
        flag_history.delete(cycle - 200);
      end
      return value;
    endfunction

    // Flag values seen over a span of cycles: one value, or FLAG_EITHER
    function byte flag_over(int first_cycle, int last_cycle);
      byte value;
      value = FLAG_EITHER;
      for (int c = first_cycle; c <= last_cycle; c++) begin
        if (!flag_history.exists(c)) begin
          return FLAG_EITHER;
        end
        if (c == first_cycle) begin
          value = flag_history[c];
        end else if (flag_history[c] != value) begin
          return FLAG_EITHER;
        end
      end
      return value;
    endfunction

  endclass

endpackage
