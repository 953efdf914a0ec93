// ----------------------------------------------------------------------------
// bwt_ref_pkg.sv: reference transform and test blocks
// ----------------------------------------------------------------------------

package bwt_ref_pkg;

  localparam int BLOCK_BYTES = 2048;
  localparam int BEAT_BYTES  = 16;
  localparam int BLOCK_BEATS = 128;
  localparam int OUT_BEATS   = 1024;

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // The bench keeps its own generator so that a run's data depends on its seed
  // alone, whatever the simulator does to $urandom.
  class bwt_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h0000_0001;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit [7:0] next_byte();
      return 8'(next() >> 13);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Block and its transform
  // --------------------------------------------------------------------------

  class bwt_block;
    string    name;
    int       number;
    bit [7:0] data [BLOCK_BYTES];
    bit [7:0] last [BLOCK_BYTES];
    int       index;

    function new(string name);
      this.name  = name;
      this.index = 0;
      foreach (data[i])
        data[i] = 8'h00;
    endfunction

    // Rotations sorted by {key, position}, so equal keys keep position order
    function void transform();
      longint unsigned order [$];
      for (int position = 0; position < BLOCK_BYTES; position++) begin
        longint unsigned key;
        key = {32'h0,
               data[position],
               data[(position + 1) % BLOCK_BYTES],
               data[(position + 2) % BLOCK_BYTES],
               data[(position + 3) % BLOCK_BYTES]};
        order.push_back((key << 11) | longint'(position));
      end
      order.sort();
      for (int j = 0; j < BLOCK_BYTES; j++) begin
        int position;
        position = int'(order[j] & 64'h7FF);
        last[j] = data[(position + BLOCK_BYTES - 1) % BLOCK_BYTES];
        if (position == 0)
          index = j;
      end
    endfunction

    function bit [127:0] in_beat(int beat);
      bit [127:0] word;
      for (int k = 0; k < BEAT_BYTES; k++)
        word[8 * k +: 8] = data[BEAT_BYTES * beat + k];
      return word;
    endfunction

    function void set_beat(int beat, bit [127:0] word);
      for (int k = 0; k < BEAT_BYTES; k++)
        data[BEAT_BYTES * beat + k] = word[8 * k +: 8];
    endfunction

    function bit [15:0] out_beat(int beat);
      return {last[2 * beat + 1], last[2 * beat]};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Block contents
  // --------------------------------------------------------------------------

  function automatic void put_string(bwt_block block, ref int position, input string text);
    for (int i = 0; i < text.len() && position < BLOCK_BYTES; i++) begin
      block.data[position] = text[i];
      position++;
    end
  endfunction

  function automatic void put_le(bwt_block block, ref int position, input bit [63:0] value, input int bytes);
    for (int i = 0; i < bytes && position < BLOCK_BYTES; i++) begin
      block.data[position] = value[8 * i +: 8];
      position++;
    end
  endfunction

  // Sentences of common words, one in a few with a comma clause
  function automatic bwt_block text_block(bwt_random random);
    string words [32] = '{"the", "of", "and", "to", "in", "is", "that", "for",
                          "it", "as", "was", "with", "be", "by", "on", "not",
                          "this", "are", "from", "which", "block", "provided", "stream", "data",
                          "order", "each", "bytes", "first", "four", "sorted", "position", "engine"};
    bwt_block block;
    int       position;
    block = new("text");
    position = 0;
    while (position < BLOCK_BYTES) begin
      int count;
      count = random.between(5, 13);
      for (int w = 0; w < count; w++) begin
        string word;
        word = words[random.below(32)];
        if (w == 0)
          word = {word.substr(0, 0).toupper(), word.substr(1, word.len() - 1)};
        put_string(block, position, word);
        if (w < count - 1)
          put_string(block, position, (random.below(9) == 0) ? ", " : " ");
      end
      put_string(block, position, (random.below(4) == 0) ? ".\n" : ". ");
    end
    return block;
  endfunction

  // Fixed 32-byte records: serial, type, name, time stamp, amount, line end
  function automatic bwt_block record_block(bwt_random random);
    string      names [6] = '{"ALPHA     ", "BRAVO     ", "CHARLIE   ",
                              "DELTA     ", "ECHO      ", "FOXTROT   "};
    bit [15:0]  kinds [3] = '{16'h0101, 16'h0102, 16'h0201};
    bwt_block   block;
    int         position;
    bit [31:0]  serial;
    bit [63:0]  stamp;
    block = new("records");
    position = 0;
    serial = random.next() & 32'h00FF_FFFF;
    stamp = {32'h0000_0001, random.next()};
    while (position < BLOCK_BYTES) begin
      put_le(block, position, 64'(serial), 4);
      put_le(block, position, 64'(kinds[random.below(3)]), 2);
      put_string(block, position, names[random.below(6)]);
      put_le(block, position, stamp, 8);
      put_le(block, position, 64'(random.below(100000)), 4);
      put_le(block, position, 64'h0A0D_0000, 4);
      serial++;
      stamp = stamp + 64'(random.between(1, 1000));
    end
    return block;
  endfunction

  function automatic bwt_block counter_block(bit [15:0] start);
    bwt_block block;
    block = new("counter16");
    for (int i = 0; i < BLOCK_BYTES / 2; i++) begin
      bit [15:0] value;
      value = start + 16'(i);
      block.data[2 * i]     = value[7:0];
      block.data[2 * i + 1] = value[15:8];
    end
    return block;
  endfunction

  // Gray levels rising by one every 2**shift bytes
  function automatic bwt_block ramp_block(bit [7:0] start, int shift);
    bwt_block block;
    block = new("gray_ramp");
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = start + 8'(i >> shift);
    return block;
  endfunction

  function automatic bwt_block random_block(bwt_random random);
    bwt_block block;
    block = new("random");
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = random.next_byte();
    return block;
  endfunction

  function automatic bwt_block equal_block(bit [7:0] value);
    bwt_block block;
    block = new("all_equal");
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = value;
    return block;
  endfunction

  function automatic bwt_block byte_cycle_block(bit [7:0] start);
    bwt_block block;
    block = new("byte_cycle");
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = start + 8'(i);
    return block;
  endfunction

  function automatic bwt_block two_byte_block(bit [7:0] first, bit [7:0] second);
    bwt_block block;
    block = new("two_bytes");
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = i[0] ? second : first;
    return block;
  endfunction

  // Random bytes, beat k led by byte value first + k
  function automatic bwt_block beat_lead_block(bwt_random random, bit [7:0] first);
    bwt_block block;
    block = new("beat_lead");
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = (i % BEAT_BYTES == 0) ? first + 8'(i / BEAT_BYTES) : random.next_byte();
    return block;
  endfunction

  function automatic bwt_block record16_block(bwt_random random);
    bwt_block block;
    bit [7:0] record [16];
    block = new("record16");
    foreach (record[k])
      record[k] = random.next_byte();
    for (int i = 0; i < BLOCK_BYTES; i++)
      block.data[i] = record[i % 16];
    return block;
  endfunction

endpackage
