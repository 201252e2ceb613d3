// Reference comparators, record coding and drain header for the testbench.
package trf_bench_pkg;

  import trf_pkg::*;

  // TYPES
  typedef struct packed {
    logic [63:0] value;
    logic [63:0] mask;
    logic [23:0] addr_low;
    logic [23:0] addr_high;
    logic        enable;
    logic        range_check;
    logic [1:0]  rank;
  } comparator_t;

  typedef struct {
    logic [63:0] value;
    longint      beat_time;    // timestamp of the half-rate edge that brought the beat
    int          half;         // 0 for bits 63:0, 1 for bits 127:64
    int          rank;
  } match_t;

  typedef struct {
    logic [63:0] value;
    logic [7:0]  channel;
    bit          full;
    int          length;
    int          segment;      // counted from the first decoded segment
    int          position;     // bit position inside the segment
  } record_t;

  typedef struct {
    int          word_count;
    int          oldest;
    int          offset;
    bit          wrapped;
    int          port;
    longint      freeze_time;
    longint      drops [RANKS];
    bit          reserved_clear;
  } header_t;

  typedef struct {
    int          closings;             // segments closed by the size rule
    int          pad_exact;            // closings with no pad bits left
    int          pad_short;            // closings with 1 to 3 pad bits
    int          pad_coded;            // closings with a pad code
    int          flush_pad;            // final partial words
    int          full_records;
    int          difference_records;
  } coding_stats_t;

  // COMPARATORS
  function automatic bit compare(input comparator_t bank [COMPARATORS], input logic [63:0] transaction,
                                 output logic [COMPARATORS-1:0] hits, output int rank);
    logic [23:0] address;
    address = transaction[ADDR_LSB +: ADDR_BITS];
    hits = '0;
    rank = -1;
    for (int c = 0; c < COMPARATORS; c++) begin
      bit in_range;
      in_range = !bank[c].range_check || (address >= bank[c].addr_low && address <= bank[c].addr_high);
      if (bank[c].enable && ((transaction ^ bank[c].value) & bank[c].mask) == 64'd0 && in_range) begin
        hits[c] = 1'b1;
        if (int'(bank[c].rank) > rank)
          rank = int'(bank[c].rank);
      end
    end
    return hits != '0;
  endfunction

  // RECORD CODING
  function automatic int payload_length(input logic [63:0] value);
    int length;
    length = 0;
    for (int b = 0; b < 8; b++) begin
      if (value[8*b +: 8] != 8'd0)
        length = b + 1;
    end
    return length;
  endfunction

  function automatic int record_bits(input int length);
    return HEADER_BITS + 8 * length;
  endfunction

  // Builds the buffer words that the accepted transactions must give, with the flush word. Pads of
  // 1 to 3 bits are left out of the care mask because their content is not defined.
  function automatic void encode_stream(input logic [63:0] values [$], output logic [127:0] words [$],
                                        output logic [127:0] care [$], output coding_stats_t stats);
    logic [255:0] pending;
    logic [255:0] pending_care;
    int           fill;
    int           segment_used;
    bit           seen [256];
    logic [63:0]  previous [256];

    words = {};
    care = {};
    stats = '{default: 0};
    pending = '0;
    pending_care = '0;
    fill = 0;
    segment_used = 0;
    foreach (seen[c])
      seen[c] = 1'b0;

    foreach (values[i]) begin
      logic [7:0]  channel;
      logic [63:0] payload;
      logic [76:0] record;
      int          length;
      int          bits;

      // segment close before encoding
      if (segment_used > SEGMENT_CLOSE_BITS) begin
        int pad;
        pad = (fill == 0) ? 0 : WORD_BITS - fill;
        stats.closings++;
        if (pad == 0) begin
          stats.pad_exact++;
        end else if (pad < LEN_BITS) begin
          stats.pad_short++;
        end else begin
          stats.pad_coded++;
          pending[fill +: LEN_BITS] = LEN_PAD;
          for (int b = fill; b < WORD_BITS; b++)
            pending_care[b] = 1'b1;
        end
        if (fill != 0) begin
          words.push_back(pending[127:0]);
          care.push_back(pending_care[127:0]);
        end
        pending = '0;
        pending_care = '0;
        fill = 0;
        segment_used = 0;
        foreach (seen[c])
          seen[c] = 1'b0;
      end

      channel = values[i][CHANNEL_LSB +: CHANNEL_BITS];
      if (seen[channel]) begin
        payload = values[i] ^ previous[channel];
        stats.difference_records++;
      end else begin
        payload = values[i];
        stats.full_records++;
      end
      length = payload_length(payload);
      bits = record_bits(length);
      record = '0;
      record[3:0] = 4'(length);
      record[4] = !seen[channel];
      record[12:5] = channel;
      for (int b = 0; b < 8 * length; b++)
        record[HEADER_BITS + b] = payload[b];
      seen[channel] = 1'b1;
      previous[channel] = values[i];

      for (int b = 0; b < bits; b++) begin
        pending[fill + b] = record[b];
        pending_care[fill + b] = 1'b1;
      end
      fill += bits;
      segment_used += bits;
      if (fill >= WORD_BITS) begin
        words.push_back(pending[127:0]);
        care.push_back(pending_care[127:0]);
        pending = pending >> WORD_BITS;
        pending_care = pending_care >> WORD_BITS;
        fill -= WORD_BITS;
      end
    end

    // flush of the partial word
    if (fill != 0) begin
      int pad;
      pad = WORD_BITS - fill;
      stats.flush_pad++;
      if (pad >= LEN_BITS) begin
        pending[fill +: LEN_BITS] = LEN_PAD;
        for (int b = fill; b < WORD_BITS; b++)
          pending_care[b] = 1'b1;
      end
      words.push_back(pending[127:0]);
      care.push_back(pending_care[127:0]);
    end
  endfunction

  // RECORD DECODER
  // Reads whole segments from word first_segment on, as a host does, and lists every rule that the words break.
  function automatic void decode_buffer(input logic [127:0] words [$], input int first_segment,
                                        output record_t records [$], output string problems [$],
                                        output coding_stats_t stats);
    int total;
    int segment;

    records = {};
    problems = {};
    stats = '{default: 0};
    total = words.size();
    segment = 0;

    for (int start = first_segment; start < total; start += SEGMENT_WORDS) begin
      int          span;
      int          limit;
      int          position;
      bit          seen [256];
      logic [63:0] previous [256];
      bit          last_segment;
      bit          stopped;

      span = (total - start < SEGMENT_WORDS) ? total - start : SEGMENT_WORDS;
      limit = span * WORD_BITS;
      last_segment = (start + SEGMENT_WORDS >= total);
      position = 0;
      stopped = 1'b0;
      foreach (seen[c])
        seen[c] = 1'b0;

      while (!stopped) begin
        logic [12:0] header;
        int          length;
        record_t     entry;
        logic [63:0] payload;

        if (limit - position < HEADER_BITS) begin
          int remaining;
          int word;
          remaining = limit - position;
          word = start + position / WORD_BITS;
          if (remaining >= LEN_BITS) begin
            if (bits_at(words, start, position, LEN_BITS) != 64'(LEN_PAD))
              problems.push_back($sformatf("segment %0d: %0d bits left at its end without the pad code", segment, remaining));
            if (bits_at(words, start, position + LEN_BITS, remaining - LEN_BITS) != 64'd0)
              problems.push_back($sformatf("segment %0d: pad bits after the pad code are not 0", segment));
          end
          if (remaining == 0)
            stats.pad_exact++;
          else if (remaining < LEN_BITS)
            stats.pad_short++;
          else
            stats.pad_coded++;
          if (!last_segment && position <= SEGMENT_CLOSE_BITS)
            problems.push_back($sformatf("segment %0d closed at bit %0d", segment, position));
          break;
        end

        header = 13'(bits_at(words, start, position, HEADER_BITS));
        length = int'(header[3:0]);

        if (header[3:0] == LEN_PAD) begin
          int word_end;
          word_end = (position / WORD_BITS + 1) * WORD_BITS;
          if (!zero_after(words, start, position + LEN_BITS, word_end))
            problems.push_back($sformatf("segment %0d: pad bits after the pad code at bit %0d are not 0", segment, position));
          if (word_end != limit)
            problems.push_back($sformatf("segment %0d: pad code at bit %0d before the end of the segment's written words",
                                         segment, position));
          if (!last_segment) begin
            stats.pad_coded++;
            if (position <= SEGMENT_CLOSE_BITS)
              problems.push_back($sformatf("segment %0d closed at bit %0d", segment, position));
          end else begin
            stats.flush_pad++;
          end
          break;
        end

        if (length > 8) begin
          problems.push_back($sformatf("segment %0d: length code %0d at bit %0d", segment, length, position));
          break;
        end
        if (position + record_bits(length) > limit) begin
          problems.push_back($sformatf("segment %0d: record at bit %0d runs past the segment's written words",
                                       segment, position));
          break;
        end
        if (position > SEGMENT_CLOSE_BITS)
          problems.push_back($sformatf("segment %0d: record starts at bit %0d, past the close limit", segment, position));

        payload = bits_at(words, start, position + HEADER_BITS, 8 * length);
        if (length != payload_length(payload))
          problems.push_back($sformatf("segment %0d: record at bit %0d has length %0d for payload %h",
                                       segment, position, length, payload));
        entry.channel = header[12:5];
        entry.full = header[4];
        entry.length = length;
        entry.segment = segment;
        entry.position = position;
        if (entry.full != !seen[entry.channel])
          problems.push_back($sformatf("segment %0d: record at bit %0d of channel %0d is %s, expected %s",
                                       segment, position, entry.channel, entry.full ? "a full value" : "a difference",
                                       seen[entry.channel] ? "a difference" : "a full value"));
        if (entry.full)
          entry.value = payload;
        else
          entry.value = payload ^ previous[entry.channel];
        if (entry.value[CHANNEL_LSB +: CHANNEL_BITS] != entry.channel)
          problems.push_back($sformatf("segment %0d: record at bit %0d of channel %0d decodes to %h",
                                       segment, position, entry.channel, entry.value));
        seen[entry.channel] = 1'b1;
        previous[entry.channel] = entry.value;
        if (entry.full)
          stats.full_records++;
        else
          stats.difference_records++;
        records.push_back(entry);
        position += record_bits(length);
      end
      if (!last_segment)
        stats.closings++;
      segment++;
    end
  endfunction

  // Up to 64 bits from a bit position of the segment that starts at word start.
  function automatic logic [63:0] bits_at(input logic [127:0] words [$], input int start, input int position,
                                          input int count);
    logic [63:0] result;
    result = '0;
    for (int b = 0; b < count && b < 64; b++) begin
      int absolute;
      absolute = position + b;
      if (start + absolute / WORD_BITS < words.size())
        result[b] = words[start + absolute / WORD_BITS][absolute % WORD_BITS];
    end
    return result;
  endfunction

  function automatic bit zero_after(input logic [127:0] words [$], input int start, input int first, input int last);
    for (int absolute = first; absolute < last; absolute++) begin
      if (words[start + absolute / WORD_BITS][absolute % WORD_BITS] != 1'b0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // DRAIN HEADER
  function automatic header_t parse_header(input logic [63:0] word [HEADER_DRAIN_WORDS]);
    header_t header;
    header.word_count = int'(word[0][15:0]);
    header.oldest = int'(word[0][24:16]);
    header.offset = int'(word[0][38:32]);
    header.wrapped = word[0][39];
    header.port = int'(word[0][41:40]);
    header.freeze_time = longint'(word[1][47:0]);
    header.drops[0] = longint'(word[2][31:0]);
    header.drops[1] = longint'(word[2][63:32]);
    header.drops[2] = longint'(word[3][31:0]);
    header.drops[3] = longint'(word[3][63:32]);
    header.reserved_clear = (word[0][31:25] == '0) && (word[0][63:42] == '0) && (word[1][63:48] == '0);
    return header;
  endfunction

endpackage
