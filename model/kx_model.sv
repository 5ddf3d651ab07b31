// Kaolinite-DXC reference model

package kx_model;

  localparam int SLOTS = 504;
  localparam int SLICES = 4;
  localparam int PORTS = 8;
  localparam int PLANES = 3;
  localparam int COLUMNS = 252;
  localparam int STUFF_COLUMNS = 18;
  localparam int ROW_COLUMNS = 270;
  localparam int ROW_CYCLES = 1620;
  localparam int ROW_LINE_CLOCKS = 540;
  localparam int FRAME_ROWS = 9;
  localparam int FRAME_LINE_CLOCKS = 4860;

  localparam bit [3:0] CODE_NONE = 4'd0;
  localparam bit [3:0] CODE_PENDING = 4'd1;
  localparam bit [3:0] CODE_OK = 4'd2;
  localparam bit [3:0] CODE_RANGE = 4'd3;
  localparam bit [3:0] CODE_OUTPUT_BUSY = 4'd4;
  localparam bit [3:0] CODE_NOT_CONNECTED = 4'd5;
  localparam bit [3:0] CODE_NO_PATH = 4'd6;
  localparam bit [3:0] CODE_PARITY = 4'd7;

  // one 256-bit connection word, slice k in bits 64k+63:64k
  typedef bit [255:0] word_t;

  // candidate byte values, bit v set when byte v is allowed
  typedef bit [255:0] byte_set_t;

  typedef struct packed {
    bit [3:0] code;
    bit [8:0] slot;
    bit [1:0] plane;
    bit c0;
    bit c1;
    bit [8:0] start;
  } result_t;

  typedef struct packed {
    bit disconnect;
    bit [2:0] in_port;
    bit [7:0] in_column;
    bit [2:0] out_port;
    bit [7:0] out_column;
  } request_t;

  function automatic string code_name(bit [3:0] code);
    case (code)
      CODE_NONE: return "NONE";
      CODE_PENDING: return "PENDING";
      CODE_OK: return "OK";
      CODE_RANGE: return "RANGE";
      CODE_OUTPUT_BUSY: return "OUTPUT_BUSY";
      CODE_NOT_CONNECTED: return "NOT_CONNECTED";
      CODE_NO_PATH: return "NO_PATH";
      CODE_PARITY: return "PARITY";
      default: return "UNKNOWN";
    endcase
  endfunction

  // REQUEST register layout
  function automatic bit [31:0] request_word(request_t request);
    bit [31:0] value;
    value = '0;
    value[31] = request.disconnect;
    value[26:24] = request.in_port;
    value[23:16] = request.in_column;
    value[10:8] = request.out_port;
    value[7:0] = request.out_column;
    return value;
  endfunction

  // RESULT register layout
  function automatic result_t result_from_register(bit [31:0] value);
    result_t result;
    result.code = value[3:0];
    result.slot = value[12:4];
    result.plane = value[14:13];
    result.c0 = value[17];
    result.c1 = value[16];
    result.start = value[26:18];
    return result;
  endfunction

  // ingress byte of one port and row column, fixed by the row index and a seed
  function automatic bit [7:0] line_byte(int seed, longint row, int port, int column);
    bit [31:0] hash;
    hash = 32'(seed) ^ (32'(row) * 32'h9E3779B1) ^ (32'(port) * 32'h85EBCA77) ^ (32'(column) * 32'hC2B2AE3D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    return hash[7:0];
  endfunction

  function automatic byte_set_t single(bit [7:0] value);
    byte_set_t set;
    set = '0;
    set[value] = 1'b1;
    return set;
  endfunction

  function automatic string set_text(byte_set_t set);
    string text;
    text = "";
    for (int v = 0; v < 256; v++)
      if (set[v])
        text = {text, (text == "") ? "" : "/", $sformatf("%02x", v)};
    return (text == "") ? "none" : text;
  endfunction

  // word fields
  function automatic int in_base(int port);
    return 64 * (port / 2) + 9 * (port % 2);
  endfunction

  function automatic int out_base(int port);
    return 64 * (port / 2) + 18 + 14 * (port % 2);
  endfunction

  function automatic int state_position(int plane, int stage, int switch_index);
    int g;
    g = 20 * plane + 4 * stage + switch_index;
    return 64 * (g / 15) + 46 + (g % 15);
  endfunction

  function automatic int in_column(word_t w, int port);
    return int'(w[in_base(port) +: 8]);
  endfunction

  function automatic bit in_valid(word_t w, int port);
    return w[in_base(port) + 8];
  endfunction

  function automatic int out_column(word_t w, int port);
    return int'(w[out_base(port) +: 8]);
  endfunction

  function automatic bit out_valid(word_t w, int port);
    return w[out_base(port) + 8];
  endfunction

  function automatic int out_plane(word_t w, int port);
    return int'(w[out_base(port) + 9 +: 2]);
  endfunction

  function automatic int out_source(word_t w, int port);
    return int'(w[out_base(port) + 11 +: 3]);
  endfunction

  function automatic int switch_state(word_t w, int plane, int stage, int switch_index);
    return int'(w[state_position(plane, stage, switch_index)]);
  endfunction

  // even parity bits of one slice
  function automatic bit [2:0] slice_parity(bit [63:0] slice);
    return {^slice[60:46], ^slice[45:18], ^slice[17:0]};
  endfunction

  function automatic bit slice_good(word_t w, int k);
    return w[64 * k + 61 +: 3] == slice_parity(w[64 * k +: 64]);
  endfunction

  function automatic bit word_good(word_t w);
    for (int k = 0; k < SLICES; k++)
      if (!slice_good(w, k))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic word_t with_parity(word_t w, bit [3:0] slices, bit inverted);
    for (int k = 0; k < SLICES; k++)
      if (slices[k])
        w[64 * k + 61 +: 3] = slice_parity(w[64 * k +: 64]) ^ {3{inverted}};
    return w;
  endfunction

  // line rewiring between Benes stages
  function automatic int rewire(int stage, int line);
    case (stage)
      0: return 4 * (line & 1) + (line >> 1);
      1, 2: return (line & 4) + 2 * (line & 1) + ((line >> 1) & 1);
      default: return 2 * (line & 3) + (line >> 2);
    endcase
  endfunction

  // occupied line after each of stages 0 to 3, one byte per stage
  function automatic bit [31:0] path_lines(int i, int j, int c0, int c1);
    bit [31:0] lines;
    lines[7:0] = 8'(2 * (i >> 1) + c0);
    lines[15:8] = 8'(4 * c0 + 2 * (i >> 2) + c1);
    lines[23:16] = 8'(4 * c0 + 2 * c1 + (j >> 2));
    lines[31:24] = 8'(4 * c0 + (j >> 1));
    return lines;
  endfunction

  // output line that input i reaches through one plane
  function automatic int trace_plane(word_t w, int plane, int i);
    int line;
    line = i;
    for (int stage = 0; stage < 5; stage++) begin
      line = 2 * (line >> 1) + ((line & 1) ^ switch_state(w, plane, stage, line >> 1));
      if (stage < 4)
        line = rewire(stage, line);
    end
    return line;
  endfunction

  // busy lines of one plane, bit 8*stage+line
  function automatic bit [31:0] busy_lines(word_t w, int plane);
    bit [31:0] busy;
    bit [31:0] lines;
    int source;
    int c0;
    int c1;
    busy = '0;
    for (int o = 0; o < PORTS; o++) begin
      if (out_valid(w, o) && out_plane(w, o) == plane) begin
        source = out_source(w, o);
        c0 = switch_state(w, plane, 0, source >> 1) ^ (source & 1);
        c1 = switch_state(w, plane, 1, 2 * c0 + (source >> 2)) ^ ((source >> 1) & 1);
        lines = path_lines(source, o, c0, c1);
        for (int stage = 0; stage < 4; stage++)
          busy[8 * stage + int'(lines[8 * stage +: 8])] = 1'b1;
      end
    end
    return busy;
  endfunction

  // first free path of one plane in the order (0,0), (0,1), (1,0), (1,1)
  function automatic bit plane_path(word_t w, int plane, int i, int j, output int c0, output int c1);
    bit [31:0] busy;
    bit [31:0] lines;
    bit clash;
    busy = busy_lines(w, plane);
    for (int choice = 0; choice < 4; choice++) begin
      lines = path_lines(i, j, choice >> 1, choice & 1);
      clash = 1'b0;
      for (int stage = 0; stage < 4; stage++)
        if (busy[8 * stage + int'(lines[8 * stage +: 8])])
          clash = 1'b1;
      if (!clash) begin
        c0 = choice >> 1;
        c1 = choice & 1;
        return 1'b1;
      end
    end
    c0 = 0;
    c1 = 0;
    return 1'b0;
  endfunction

  // word after a connect of i to j through plane p and path (c0, c1)
  function automatic word_t connect_word(word_t w, int i, int ci, int j, int cj, int plane, int c0, int c1);
    w[in_base(i) +: 8] = 8'(ci);
    w[in_base(i) + 8] = 1'b1;
    w[out_base(j) +: 8] = 8'(cj);
    w[out_base(j) + 8] = 1'b1;
    w[out_base(j) + 9 +: 2] = 2'(plane);
    w[out_base(j) + 11 +: 3] = 3'(i);
    w[state_position(plane, 0, i >> 1)] = 1'((i & 1) ^ c0);
    w[state_position(plane, 1, 2 * c0 + (i >> 2))] = 1'(((i >> 1) & 1) ^ c1);
    w[state_position(plane, 2, 2 * c0 + c1)] = 1'((i >> 2) ^ (j >> 2));
    w[state_position(plane, 3, 2 * c0 + (j >> 2))] = 1'(c1 ^ ((j >> 1) & 1));
    w[state_position(plane, 4, j >> 1)] = 1'(c0 ^ (j & 1));
    return w;
  endfunction

  // slices that hold a field written by a connect
  function automatic bit [3:0] connect_slices(int i, int j, int plane, int c0, int c1);
    bit [3:0] slices;
    slices = '0;
    slices[i / 2] = 1'b1;
    slices[j / 2] = 1'b1;
    slices[state_position(plane, 0, i >> 1) / 64] = 1'b1;
    slices[state_position(plane, 1, 2 * c0 + (i >> 2)) / 64] = 1'b1;
    slices[state_position(plane, 2, 2 * c0 + c1) / 64] = 1'b1;
    slices[state_position(plane, 3, 2 * c0 + (j >> 2)) / 64] = 1'b1;
    slices[state_position(plane, 4, j >> 1) / 64] = 1'b1;
    return slices;
  endfunction

  // word after a disconnect of output j
  function automatic word_t disconnect_word(word_t w, int j);
    int source;
    source = out_source(w, j);
    w[out_base(j) +: 14] = '0;
    w[in_base(source) +: 9] = '0;
    return w;
  endfunction

  // slices whose bits differ between two words
  function automatic bit [3:0] changed_slices(word_t a, word_t b);
    bit [3:0] slices;
    for (int k = 0; k < SLICES; k++)
      slices[k] = a[64 * k +: 61] != b[64 * k +: 61];
    return slices;
  endfunction

  // every connection of a word reaches its output and no line is shared
  function automatic string word_problem(word_t w);
    bit [31:0] used [PLANES];
    bit [31:0] lines;
    int source;
    int c0;
    int c1;
    for (int p = 0; p < PLANES; p++)
      used[p] = '0;
    for (int o = 0; o < PORTS; o++) begin
      if (!out_valid(w, o))
        continue;
      source = out_source(w, o);
      if (out_plane(w, o) == 3)
        return $sformatf("output %0d names plane 3", o);
      if (!in_valid(w, source))
        return $sformatf("output %0d takes input %0d, which is not valid", o, source);
      if (trace_plane(w, out_plane(w, o), source) != o)
        return $sformatf("input %0d reaches output %0d instead of %0d", source, trace_plane(w, out_plane(w, o), source), o);
      c0 = switch_state(w, out_plane(w, o), 0, source >> 1) ^ (source & 1);
      c1 = switch_state(w, out_plane(w, o), 1, 2 * c0 + (source >> 2)) ^ ((source >> 1) & 1);
      lines = path_lines(source, o, c0, c1);
      for (int stage = 0; stage < 4; stage++) begin
        if (used[out_plane(w, o)][8 * stage + int'(lines[8 * stage +: 8])])
          return $sformatf("output %0d shares a line after stage %0d", o, stage);
        used[out_plane(w, o)][8 * stage + int'(lines[8 * stage +: 8])] = 1'b1;
      end
    end
    return "";
  endfunction

  // connection table and route search
  class kx_table;
    word_t word [SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SLOTS; s++)
        word[s] = '0;
    endfunction

    // outcome of a request that starts its scan at slot start
    function result_t search(request_t request, int start);
      result_t result;
      bit parity_failed;
      bit output_found;
      bit path_found;
      int found_slot;
      int s;
      int c0;
      int c1;
      int i;
      int j;
      result = '0;
      result.start = 9'(start);
      if (request.in_column > 251 || request.out_column > 251) begin
        result.code = CODE_RANGE;
        return result;
      end
      i = request.in_port;
      j = request.out_port;
      parity_failed = 1'b0;
      output_found = 1'b0;
      path_found = 1'b0;
      found_slot = 0;
      for (int n = 0; n < SLOTS; n++) begin
        s = (start + n) % SLOTS;
        if (!word_good(word[s]))
          parity_failed = 1'b1;
        if (out_valid(word[s], j) && out_column(word[s], j) == request.out_column && !output_found) begin
          output_found = 1'b1;
          if (request.disconnect)
            found_slot = s;
        end
        if (!request.disconnect && !path_found && !in_valid(word[s], i) && !out_valid(word[s], j)) begin
          for (int p = 0; p < PLANES; p++) begin
            if (plane_path(word[s], p, i, j, c0, c1)) begin
              path_found = 1'b1;
              result.slot = 9'(s);
              result.plane = 2'(p);
              result.c0 = 1'(c0);
              result.c1 = 1'(c1);
              break;
            end
          end
        end
      end
      if (parity_failed) begin
        result.code = CODE_PARITY;
        result.slot = '0;
        result.plane = '0;
        result.c0 = '0;
        result.c1 = '0;
      end else if (request.disconnect) begin
        result.code = output_found ? CODE_OK : CODE_NOT_CONNECTED;
        result.slot = output_found ? 9'(found_slot) : '0;
        result.plane = output_found ? 2'(out_plane(word[found_slot], j)) : '0;
      end else if (output_found) begin
        result = '0;
        result.start = 9'(start);
        result.code = CODE_OUTPUT_BUSY;
      end else if (path_found) begin
        result.code = CODE_OK;
      end else begin
        result = '0;
        result.start = 9'(start);
        result.code = CODE_NO_PATH;
      end
      return result;
    endfunction

    // write-back of an OK result; returns the slices whose content changed
    function bit [3:0] write_back(request_t request, result_t result, bit inject, output bit [3:0] touched);
      word_t previous;
      word_t next_word;
      bit [3:0] changed;
      previous = word[result.slot];
      if (request.disconnect) begin
        next_word = disconnect_word(previous, request.out_port);
        touched = '0;
        touched[request.out_port / 2] = 1'b1;
        touched[out_source(previous, request.out_port) / 2] = 1'b1;
      end else begin
        next_word = connect_word(previous, request.in_port, request.in_column, request.out_port, request.out_column,
                             result.plane, result.c0, result.c1);
        touched = connect_slices(request.in_port, request.out_port, result.plane, result.c0, result.c1);
      end
      changed = changed_slices(previous, next_word);
      word[result.slot] = with_parity(next_word, changed, inject);
      return changed;
    endfunction
  endclass

  // egress prediction: the fabric pass of each core row and the egress banks
  //
  // Times are core cycles counted from the start of core row 0, which carries
  // ingress row 0. Pass p runs in core row p, reads ingress row p-1 and writes
  // half p%2 of the egress banks; that half is read out in core row p+1.
  class kx_egress;
    int seed;
    word_t view [SLOTS];
    byte_set_t bank [PORTS][2][COLUMNS];
    byte_set_t snapshot [8][PORTS][COLUMNS];
    longint snapshot_row [8];

    typedef struct {
      int slot;
      word_t w;
      longint early;
      longint late;
    } change_t;

    typedef struct {
      int port;
      int column;
      longint early;
      longint late;
    } fill_t;

    typedef struct {
      bit [7:0] enable_sure;
      bit [7:0] enable_maybe;
      bit locked_sure;
      bit locked_maybe;
      bit test_mode;
    } row_info_t;

    change_t changes [$];
    fill_t fills [$];
    longint resets [$];
    row_info_t info [longint];

    function new(int seed_value);
      seed = seed_value;
      for (int r = 0; r < 8; r++)
        snapshot_row[r] = -1000;
      apply_reset(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    // state after initialization: idle words and every egress byte 0xFF,
    // keeping the changes and fills that come after the reset
    function void apply_reset(longint time_value);
      for (int s = 0; s < SLOTS; s++)
        view[s] = '0;
      for (int j = 0; j < PORTS; j++)
        for (int h = 0; h < 2; h++)
          for (int c = 0; c < COLUMNS; c++)
            bank[j][h][c] = single(8'hFF);
      for (int n = changes.size() - 1; n >= 0; n--)
        if (changes[n].early < time_value)
          changes.delete(n);
      for (int n = fills.size() - 1; n >= 0; n--)
        if (fills[n].early < time_value)
          fills.delete(n);
    endfunction

    function void set_row(longint row, row_info_t value);
      info[row] = value;
    endfunction

    // a connection word written between early and late
    function void add_change(int slot, word_t w, longint early, longint late);
      change_t change;
      change.slot = slot;
      change.w = w;
      change.early = early;
      change.late = late;
      changes.push_back(change);
    endfunction

    // a disconnect fill of both halves between early and late
    function void add_fill(int port, int column, longint early, longint late);
      fill_t fill;
      fill.port = port;
      fill.column = column;
      fill.early = early;
      fill.late = late;
      fills.push_back(fill);
    endfunction

    // a reset of the core datapath at the given time
    function void add_reset(longint time_value);
      resets.push_back(time_value);
    endfunction

    function void input_set(longint pass, int port, int column, output byte_set_t set);
      row_info_t previous;
      row_info_t now;
      bit sure;
      bit maybe;
      bit [7:0] value;
      previous = info[pass - 1];
      now = info[pass];
      sure = previous.locked_sure && previous.enable_sure[port] && now.enable_sure[port];
      maybe = previous.locked_maybe && previous.enable_maybe[port] && now.enable_maybe[port];
      value = line_byte(seed, pass - 1, port, STUFF_COLUMNS + column);
      if (sure)
        set = single(value);
      else if (!maybe)
        set = single(8'hFF);
      else
        set = single(value) | single(8'hFF);
    endfunction

    // egress writes of one word in one pass
    function void word_writes(longint pass, word_t w, output bit [7:0] valid, output int column [PORTS],
                              output byte_set_t value [PORTS], output bit [7:0] maybe);
      row_info_t now;
      bit gate_sure;
      bit gate_maybe;
      int source;
      now = info[pass];
      valid = '0;
      maybe = '0;
      for (int j = 0; j < PORTS; j++) begin
        column[j] = 0;
        value[j] = '0;
      end
      if (!word_good(w))
        return;
      for (int j = 0; j < PORTS; j++) begin
        if (!out_valid(w, j) || out_column(w, j) >= COLUMNS)
          continue;
        gate_sure = now.test_mode || now.enable_sure[j & 6] || now.enable_sure[j | 1];
        gate_maybe = now.test_mode || now.enable_maybe[j & 6] || now.enable_maybe[j | 1];
        if (!gate_maybe)
          continue;
        valid[j] = 1'b1;
        maybe[j] = !gate_sure;
        column[j] = out_column(w, j);
        source = out_source(w, j);
        if (out_plane(w, j) == 3)
          value[j] = single(8'hFF);
        else
          input_set(pass, source, in_column(w, source), value[j]);
      end
    endfunction

    // run the pass of core row p and keep what core row p+1 reads out
    function void run_pass(longint pass);
      longint row_start;
      longint row_end;
      longint read_time;
      int half;
      bit [7:0] valid_a;
      bit [7:0] valid_b;
      bit [7:0] maybe_a;
      bit [7:0] maybe_b;
      int column_a [PORTS];
      int column_b [PORTS];
      byte_set_t value_a [PORTS];
      byte_set_t value_b [PORTS];
      word_t alternative [SLOTS];
      bit [SLOTS-1:0] ambiguous;
      int ring;
      int column;
      longint readout;
      row_start = pass * ROW_CYCLES;
      row_end = row_start + ROW_CYCLES;
      half = int'(pass & 1);

      // apply resets of this row, keeping what was written after them
      for (int n = resets.size() - 1; n >= 0; n--) begin
        if (resets[n] < row_end) begin
          apply_reset(resets[n]);
          resets.delete(n);
        end
      end

      // apply word changes that the fabric read of this pass sees
      ambiguous = '0;
      for (int n = 0; n < changes.size(); n++) begin
        read_time = row_start + 3 * changes[n].slot;
        if (ambiguous[changes[n].slot])
          continue;
        if (changes[n].late < read_time) begin
          view[changes[n].slot] = changes[n].w;
          changes.delete(n);
          n--;
        end else if (changes[n].early < read_time) begin
          ambiguous[changes[n].slot] = 1'b1;
          alternative[changes[n].slot] = changes[n].w;
        end
      end

      // egress writes in slot order
      for (int s = 0; s < SLOTS; s++) begin
        word_writes(pass, view[s], valid_a, column_a, value_a, maybe_a);
        if (ambiguous[s])
          word_writes(pass, alternative[s], valid_b, column_b, value_b, maybe_b);
        else
          valid_b = '0;
        for (int j = 0; j < PORTS; j++) begin
          if (ambiguous[s]) begin
            if (valid_a[j] && valid_b[j] && column_a[j] == column_b[j] && !maybe_a[j] && !maybe_b[j]) begin
              bank[j][half][column_a[j]] = value_a[j] | value_b[j];
            end else begin
              if (valid_a[j])
                bank[j][half][column_a[j]] |= value_a[j];
              if (valid_b[j])
                bank[j][half][column_b[j]] |= value_b[j];
            end
          end else if (valid_a[j]) begin
            if (maybe_a[j])
              bank[j][half][column_a[j]] |= value_a[j];
            else
              bank[j][half][column_a[j]] = value_a[j];
          end
        end
      end

      // disconnect fills of this row
      for (int n = 0; n < fills.size(); n++) begin
        if (fills[n].late < row_end) begin
          for (int h = 0; h < 2; h++)
            bank[fills[n].port][h][fills[n].column] = single(8'hFF);
        end else if (fills[n].early < row_end) begin
          for (int h = 0; h < 2; h++)
            bank[fills[n].port][h][fills[n].column] |= single(8'hFF);
        end
      end

      // keep the half that core row p+1 reads out
      ring = int'((pass - 1) & 7);
      snapshot_row[ring] = pass - 1;
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < COLUMNS; c++)
          snapshot[ring][j][c] = bank[j][half][c];

      // fills that land during that read-out
      for (int n = 0; n < fills.size(); n++) begin
        column = fills[n].column;
        readout = row_end + 6 * (STUFF_COLUMNS + column) + 2;
        if (fills[n].late < readout)
          snapshot[ring][fills[n].port][column] = single(8'hFF);
        else if (fills[n].early < readout)
          snapshot[ring][fills[n].port][column] |= single(8'hFF);
      end

      // forget fills that no later pass can see
      for (int n = fills.size() - 1; n >= 0; n--)
        if (fills[n].late < row_start)
          fills.delete(n);
    endfunction

    function bit row_ready(longint row);
      return snapshot_row[int'(row & 7)] == row && info.exists(row + 1) && info.exists(row + 2);
    endfunction

    // bytes allowed in one egress column of the row that carries ingress row r
    function byte_set_t expected(longint row, int port, int column);
      byte_set_t set;
      row_info_t following;
      row_info_t later;
      bit sure;
      bit maybe;
      if (column < STUFF_COLUMNS)
        return single(8'h00);
      following = info[row + 1];
      later = info[row + 2];
      sure = following.enable_sure[port] && later.enable_sure[port];
      maybe = following.enable_maybe[port] && later.enable_maybe[port];
      set = snapshot[int'(row & 7)][port][column - STUFF_COLUMNS];
      if (!maybe)
        return single(8'hFF);
      if (!sure)
        set |= single(8'hFF);
      return set;
    endfunction
  endclass

endpackage
