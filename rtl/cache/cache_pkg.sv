// Device cache definitions

package cache_pkg;

  import mantelet_pkg::*;

  // Lines that the write buffer can hold at once. A MEM_WR returns its host-request credit with
  // its CMP, which leaves after the buffer has released the line, so eight credits need eight.
  localparam int WRITE_BUFFER_LINES = 8;

  localparam logic [3:0] WRITER_HOST = 4'd8;

  // Pattern as a table
  //
  // Word i of a line is the xorshift step applied i times to header ^ PATTERN_SALT. The step is
  // linear, so bit j of word i is the XOR of the header bits in PATTERN_MASK[i][j] with bit j of
  // PATTERN_CONSTANT[i]. Both tables are built at elaboration, and every pattern bit becomes one
  // flat XOR of at most 25 header bits.

  typedef logic [15:0][31:0][31:0] pattern_mask_t;
  typedef logic [15:0][31:0]       pattern_constant_t;

  // Step each single header bit through the sixteen words
  function automatic pattern_mask_t pattern_masks();
    pattern_mask_t masks;
    logic [31:0]   state;
    for (int b = 0; b < 32; b++) begin
      state = 32'd1 << b;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 32; j++)
          masks[i][j][b] = state[j];
        state = xorshift32(state);
      end
    end
    return masks;
  endfunction

  // Word 0 is the header itself, so it has no salt
  function automatic pattern_constant_t pattern_constants();
    pattern_constant_t constants;
    logic [31:0]       state;
    constants = '0;
    state     = PATTERN_SALT;
    for (int i = 1; i < 16; i++) begin
      state        = xorshift32(state);
      constants[i] = state;
    end
    return constants;
  endfunction

  localparam pattern_mask_t     PATTERN_MASK     = pattern_masks();
  localparam pattern_constant_t PATTERN_CONSTANT = pattern_constants();

  // Form the header word
  function automatic logic [31:0] pattern_header(input logic [11:0] version, input logic [3:0] writer,
                                                 input logic [15:0] line);
    return {version, writer, line};
  endfunction

  // Form word i of the pattern, for a constant i
  function automatic logic [31:0] pattern_word(input logic [31:0] header, input int index);
    logic [31:0] word;
    for (int j = 0; j < 32; j++)
      word[j] = ^(header & PATTERN_MASK[index][j]) ^ PATTERN_CONSTANT[index][j];
    return word;
  endfunction

  // Form words 4*beat to 4*beat+3 of the pattern
  function automatic logic [127:0] pattern_beat(input logic [31:0] header, input logic [1:0] beat);
    logic [3:0][127:0] beats;
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++)
        beats[b][32*w +: 32] = pattern_word(header, 4 * b + w);
    return beats[beat];
  endfunction

  // Form the four words that follow a word, so a generator can run beat after beat from the
  // last word of the beat before at a quarter of the cost of pattern_beat
  function automatic logic [127:0] pattern_follow(input logic [31:0] word);
    logic [127:0] words;
    logic [31:0]  state;
    state = word;
    for (int w = 0; w < 4; w++) begin
      state             = xorshift32(state);
      words[32*w +: 32] = state;
    end
    return words;
  endfunction

  // Chunks
  //
  // Chunk 0 carries the line address in body bits 87:72 and line bits 71:0. Chunk k (1 to 5)
  // carries line bits 88k+71 down to 88k-16 in body bits 87:0.

  function automatic logic [95:0] chunk_from_line(input logic [511:0] line_bits, input logic [15:0] line,
                                                  input logic [2:0] k);
    logic [95:0] body;
    body        = '0;
    body[95:93] = k;
    unique case (k)
      3'd0: body[87:0] = {line, line_bits[71:0]};
      3'd1: body[87:0] = line_bits[159:72];
      3'd2: body[87:0] = line_bits[247:160];
      3'd3: body[87:0] = line_bits[335:248];
      3'd4: body[87:0] = line_bits[423:336];
      3'd5: body[87:0] = line_bits[511:424];
      default: body[87:0] = '0;
    endcase
    return body;
  endfunction

  // Place one chunk's bits in the line, which an index above 5 leaves unchanged
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [511:0] line_bits_from_chunk(input logic [511:0] line_bits, input logic [95:0] body);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [511:0] bits;
    bits = line_bits;
    unique case (body[95:93])
      3'd0: bits[71:0]    = body[71:0];
      3'd1: bits[159:72]  = body[87:0];
      3'd2: bits[247:160] = body[87:0];
      3'd3: bits[335:248] = body[87:0];
      3'd4: bits[423:336] = body[87:0];
      3'd5: bits[511:424] = body[87:0];
      default: ;
    endcase
    return bits;
  endfunction

endpackage
