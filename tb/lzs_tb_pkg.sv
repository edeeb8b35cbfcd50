// ============================================================================
// lzs_tb_pkg.sv : reference decoder, stream writer and case files
// ============================================================================

`timescale 1ns/1ps

package lzs_tb_pkg;

  localparam int WINDOW   = 2048;
  localparam int CONTEXTS = 16;

  typedef byte unsigned bytes_t[$];

  // error kinds, numbered as in the case files
  localparam int KIND_NONE      = 0;
  localparam int KIND_OFFSET    = 1;
  localparam int KIND_RESERVED  = 2;
  localparam int KIND_TRUNCATED = 3;
  localparam int KIND_NO_END    = 4;
  localparam int KIND_STATELESS = 5;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so a run repeats from its seed whatever $urandom does.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // History of one context
  // --------------------------------------------------------------------------

  class lzs_history;
    byte unsigned bytes[WINDOW];
    int pointer;
    bit full;

    function void clear();
      pointer = 0;
      full = 0;
    endfunction

    function int fill();
      return full ? WINDOW : pointer;
    endfunction

    function void put(byte unsigned value);
      bytes[pointer] = value;
      pointer = (pointer + 1) % WINDOW;
      if (pointer == 0)
        full = 1;
    endfunction

    function byte unsigned back(int offset);
      return bytes[(pointer - offset + WINDOW) % WINDOW];
    endfunction

    function void copy_from(lzs_history other);
      bytes = other.bytes;
      pointer = other.pointer;
      full = other.full;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference decoder
  // --------------------------------------------------------------------------

  class decode_result;
    bytes_t out;
    bit     error;
    int     kind;
  endclass

  // The stream is a member, so that bit reads need no copy of it.
  class lzs_decoder;
    bytes_t stream;
    longint size;

    function int read_bits(longint position, int width);
      int value;
      longint bit_index;
      int byte_index;
      byte unsigned source;
      value = 0;
      for (int i = 0; i < width; i++) begin
        bit_index = position + longint'(i);
        byte_index = 32'(bit_index >> 3);
        source = stream[byte_index];
        value = (value << 1) | 32'(source[3'd7 - bit_index[2:0]]);
      end
      return value;
    endfunction

    // Decodes one packet against a copy of the history, which stays unchanged.
    function decode_result run(lzs_history start, bytes_t data);
      decode_result result;
      lzs_history   work;
      longint       position;
      bit           ended;
      int           flag;
      bit           wide;
      int           width;
      int           offset;
      int           code;
      int           length;
      int           nibble;
      byte unsigned value;

      result = new;
      work = new;
      work.copy_from(start);
      stream = data;
      size = 64'(stream.size()) * 8;
      position = 0;
      ended = 0;
      result.error = 0;
      result.kind = KIND_NONE;

      while (position < size) begin
        // literal
        flag = read_bits(position, 1);
        position += 1;
        if (flag == 0) begin
          if (position + 8 > size)
            return truncated(result);
          value = 8'(read_bits(position, 8));
          position += 8;
          work.put(value);
          result.out.push_back(value);
          ended = 0;
          continue;
        end

        // offset
        if (position + 1 > size)
          return truncated(result);
        wide = read_bits(position, 1) == 0;
        position += 1;
        width = wide ? 11 : 7;
        if (position + longint'(width) > size)
          return truncated(result);
        offset = read_bits(position, width);
        position += longint'(width);

        // end marker and realignment
        if (!wide && offset == 0) begin
          position = (position + 7) & ~64'd7;
          ended = 1;
          continue;
        end

        // length code
        if (position + 2 > size)
          return truncated(result);
        code = read_bits(position, 2);
        position += 2;
        if (code < 3) begin
          length = code + 2;
        end else begin
          if (position + 2 > size)
            return truncated(result);
          code = read_bits(position, 2);
          position += 2;
          if (code < 3) begin
            length = code + 5;
          end else begin
            nibble = 15;
            length = 8;
            while (nibble == 15) begin
              if (position + 4 > size)
                return truncated(result);
              nibble = read_bits(position, 4);
              position += 4;
              length += nibble;
            end
          end
        end
        ended = 0;

        // offset checks against the running fill level
        if (offset == 0) begin
          result.error = 1;
          result.kind = KIND_RESERVED;
          return result;
        end
        if (offset > work.fill()) begin
          result.error = 1;
          result.kind = KIND_OFFSET;
          return result;
        end

        // byte by byte, so an overlapping match reads its own output
        for (int i = 0; i < length; i++) begin
          value = work.back(offset);
          work.put(value);
          result.out.push_back(value);
        end
      end

      if (!ended) begin
        result.error = 1;
        result.kind = KIND_NO_END;
      end
      return result;
    endfunction

    function decode_result truncated(decode_result result);
      result.error = 1;
      result.kind = KIND_TRUNCATED;
      return result;
    endfunction
  endclass

  function automatic decode_result decode_packet(lzs_history start, bytes_t data);
    lzs_decoder decoder;
    decoder = new;
    return decoder.run(start, data);
  endfunction

  // --------------------------------------------------------------------------
  // Stream writer
  // --------------------------------------------------------------------------

  class lzs_writer;
    bit bits[$];
    int produced;

    function void put_bits(int value, int width);
      for (int i = width - 1; i >= 0; i--)
        bits.push_back(value[i]);
    endfunction

    function void literal(byte unsigned value);
      put_bits(0, 1);
      put_bits(value, 8);
      produced += 1;
    endfunction

    function void match(int offset, int length, bit wide);
      int rest;
      if (wide) begin
        put_bits(2'b10, 2);
        put_bits(offset, 11);
      end else begin
        put_bits(2'b11, 2);
        put_bits(offset, 7);
      end
      if (length <= 4) begin
        put_bits(length - 2, 2);
      end else if (length <= 7) begin
        put_bits(3, 2);
        put_bits(length - 5, 2);
      end else begin
        put_bits(15, 4);
        rest = length - 8;
        while (rest >= 15) begin
          put_bits(15, 4);
          rest -= 15;
        end
        put_bits(rest, 4);
      end
      produced += length;
    endfunction

    function void align(int pad);
      int width = (8 - (bits.size() % 8)) % 8;
      put_bits(pad, width);
    endfunction

    function void end_marker(int pad);
      put_bits(9'b110000000, 9);
      align(pad);
    endfunction

    function int size();
      return bits.size();
    endfunction

    // whole bytes, a last partial byte filled from pad
    function bytes_t to_bytes(int pad);
      bytes_t result;
      int total;
      align(pad);
      total = bits.size() / 8;
      for (int i = 0; i < total; i++) begin
        byte unsigned value = 0;
        for (int j = 0; j < 8; j++)
          value = (value << 1) | 8'(bits[8 * i + j]);
        result.push_back(value);
      end
      return result;
    endfunction
  endclass

  // bits of a match token, for placing tokens in a beat
  function automatic int match_bits(int length, bit wide);
    int total = wide ? 13 : 9;
    if (length <= 4)
      return total + 2;
    if (length <= 7)
      return total + 4;
    return total + 8 + 4 * ((length - 8) / 15);
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // One record: "P ctx stateless count" (a packet), "R ctx error kind count"
  // (a result) or "C ctx" (a context reset), each followed by its bytes as
  // 64-bit words, byte 0 in bits 7:0.
  class case_record;
    string  tag;
    int     ctx;
    int     stateless;
    int     error;
    int     kind;
    bytes_t data;
  endclass

  function automatic int read_case_file(string path, ref case_record records[$]);
    int     handle;
    int     code;
    string  line;
    string  tag;
    int     count;
    bit [63:0] word;

    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    code = $fgets(line, handle);
    forever begin
      case_record record;
      code = $fscanf(handle, " %s", tag);
      if (code != 1)
        break;
      record = new;
      record.tag = tag;
      if (tag == "C") begin
        code = $fscanf(handle, " %d", record.ctx);
        if (code != 1) begin
          $fclose(handle);
          return -2;
        end
        records.push_back(record);
        continue;
      end
      if (tag == "P") begin
        code = $fscanf(handle, " %d %d %d", record.ctx, record.stateless, count);
        if (code != 3) begin
          $fclose(handle);
          return -2;
        end
      end else if (tag == "R") begin
        code = $fscanf(handle, " %d %d %d %d", record.ctx, record.error, record.kind, count);
        if (code != 4) begin
          $fclose(handle);
          return -2;
        end
      end else begin
        $fclose(handle);
        return -3;
      end
      for (int i = 0; i < (count + 7) / 8; i++) begin
        code = $fscanf(handle, " %h", word);
        if (code != 1) begin
          $fclose(handle);
          return -2;
        end
        for (int j = 0; j < 8; j++)
          if (8 * i + j < count)
            record.data.push_back(word[8 * j +: 8]);
      end
      records.push_back(record);
    end
    $fclose(handle);
    return records.size();
  endfunction

  function automatic bit same_bytes(const ref bytes_t first, const ref bytes_t second);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  // Decodes a stimulus file with the reference decoder and compares every
  // result with the model's expected file. Returns the number of misses, or
  // -1 if a file cannot be read.
  function automatic int check_case_pair(string stimulus_path, string expected_path, output int packets);
    case_record stimulus[$];
    case_record expected[$];
    lzs_history history[CONTEXTS];
    int misses = 0;
    int index = 0;

    packets = 0;
    if (read_case_file(stimulus_path, stimulus) < 0)
      return -1;
    if (read_case_file(expected_path, expected) < 0)
      return -1;
    foreach (history[c]) begin
      history[c] = new;
      history[c].clear();
    end

    foreach (stimulus[i]) begin
      decode_result result;
      case_record want;
      if (stimulus[i].tag == "C") begin
        history[stimulus[i].ctx].clear();
        continue;
      end
      if (index >= expected.size()) begin
        $display("case check %s: more packets than results", stimulus_path);
        return misses + 1;
      end
      want = expected[index];
      index++;
      packets++;
      if (stimulus[i].stateless != 0) begin
        result = new;
        result.error = 1;
        result.kind = KIND_STATELESS;
      end else begin
        result = decode_packet(history[stimulus[i].ctx], stimulus[i].data);
        foreach (result.out[j])
          history[stimulus[i].ctx].put(result.out[j]);
      end
      if (want.ctx != stimulus[i].ctx || want.error != int'(result.error) || want.kind != result.kind ||
          !same_bytes(want.data, result.out)) begin
        if (misses < 5)
          $display("case check %s: packet %0d differs (context %0d, kind %0d against %0d, %0d bytes against %0d)",
                   stimulus_path, index - 1, want.ctx, result.kind, want.kind, result.out.size(), want.data.size());
        misses++;
      end
    end
    if (index != expected.size())
      misses++;
    return misses;
  endfunction

endpackage
