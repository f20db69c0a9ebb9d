// Testbench reference model
package phe_tb_pkg;

  import phe_pkg::*;

  localparam int ENTRIES = 32;
  localparam int ROWS = 128;

  // request to match in the slice, counted from acceptance at the port
  localparam int HINT_LAG = 3;
  localparam int RSP_LAG = 4;
  localparam int MATCH_TO_RSP = 2;

  // read data takes effect in the slice between these cycles after the port
  localparam int READ_LAG_MIN = 1;
  localparam int READ_LAG_MAX = 4;

  // an allocation whose early read has not come by then is counted lost
  localparam int READ_DEADLINE = 400;

  typedef enum int {
    S_WAIT,
    S_FILLED,
    S_DEMANDED,
    S_RETURNING,
    S_DROPPED
  } state_t;

  typedef enum int {
    STALE_NONE,
    STALE_BOTH,
    STALE_ANY
  } stale_t;

  // home slice, 3-bit fold
  function automatic int home_slice(logic [LINE_ADDR_W-1:0] line);
    logic [2:0] fold;
    fold = line[2:0] ^ line[5:3] ^ line[8:6] ^ line[11:9] ^ line[14:12] ^ line[17:15] ^ line[20:18] ^ line[23:21] ^ line[26:24] ^ line[29:27] ^ line[32:30] ^ line[35:33] ^ line[38:36] ^ line[41:39] ^ line[44:42];
    fold[0] = fold[0] ^ line[45];
    return int'(fold);
  endfunction

  // history row, 7-bit fold
  function automatic int history_row(logic [LINE_ADDR_W-1:0] line);
    logic [6:0] fold;
    fold = line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ line[41:35];
    fold[3:0] = fold[3:0] ^ line[45:42];
    return int'(fold);
  endfunction

  // line address with a chosen home slice and history row
  function automatic logic [LINE_ADDR_W-1:0] make_line(int slice, int row, logic [LINE_ADDR_W-1:0] seed);
    logic [LINE_ADDR_W-1:0] line;
    logic [LINE_ADDR_W-1:0] mix;
    bit found;
    // both folds keep the address parity, so a slice only reaches rows of its own parity
    row = row ^ ((row ^ slice ^ (row >> 1) ^ (slice >> 1) ^ (row >> 2) ^ (slice >> 2) ^ (row >> 3) ^ (row >> 4) ^ (row >> 5) ^ (row >> 6)) & 1);
    mix = seed;
    found = 1'b0;
    for (int attempt = 0; attempt < 1000 && !found; attempt++) begin
      line = mix;
      line[6:0] = 7'd0;
      line[6:0] = 7'(row) ^ 7'(history_row(line));
      found = home_slice(line) == slice;
      mix = {mix[LINE_ADDR_W-8:0], 7'd0} ^ (mix >> 9) ^ 46'h2545_f491_4f6c;
      mix[LINE_ADDR_W-1:7] = mix[LINE_ADDR_W-1:7] + 1;
    end
    return line;
  endfunction

  // address source for the bench's lines
  class line_source_c;
    logic [LINE_ADDR_W-1:0] seed;

    function new(logic [LINE_ADDR_W-1:0] start);
      seed = start;
    endfunction

    // next line with a chosen home slice and history row; lines that miss have bit 45 set
    function logic [LINE_ADDR_W-1:0] next(int slice, int row, bit miss);
      seed = seed * 46'h2f5e_3a9d_1f2d + 46'h1b3_7a5c_92e1;
      return make_line(slice, row, {miss, seed[LINE_ADDR_W-2:0]});
    endfunction
  endclass

  // read data chosen by the controller model
  function automatic logic [LINE_W-1:0] make_data(int serial, logic [LINE_ADDR_W-1:0] line);
    logic [LINE_W-1:0] data;
    logic [31:0] word;
    word = 32'(serial) * 32'h9e37_79b9 ^ line[31:0];
    for (int index = 0; index < LINE_W / 32; index++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[index * 32 +: 32] = word ^ 32'(index);
    end
    return data;
  endfunction

  // one line return the model expects
  class return_c;
    int lane;
    int id;
    logic [LINE_ADDR_W-1:0] line;
    int slice;
    logic [REQUESTER_W-1:0] requester;
    logic [STREAM_W-1:0] stream;
    bit data_known;
    logic [LINE_W-1:0] data;
    logic [DIR_W-1:0] dir;
    bit err;
    stale_t stale;
    longint accept_cycle;
    longint hit_cycle;
    bit filled_at_hit;
    bit timed;
  endclass

  // one tracker entry that is not free
  class entry_c;
    logic [LINE_ADDR_W-1:0] line;
    int index;
    state_t state;
    logic [REQUESTER_W-1:0] requester;
    logic [STREAM_W-1:0] stream;
    logic [DIR_W-1:0] dir;
    bit err;
    logic [LINE_W-1:0] data;
    longint alloc_cycle;
    bit certain;
    bit buffer_only;
    longint read_sent_cycle;
    bit read_sent_err;
    longint free_from;
    return_c ret;
  endclass

  // entry freed by read data with an error, kept for the free order window
  class ghost_c;
    logic [LINE_ADDR_W-1:0] line;
    int slice;
    longint read_cycle;
    logic [LINE_W-1:0] data;
    logic [DIR_W-1:0] dir;
    logic [REQUESTER_W-1:0] requester;
    logic [STREAM_W-1:0] stream;
  endclass

  // accepted hint waiting for its slice
  class hint_c;
    logic [FLIT_W-1:0] flit;
    longint accept_cycle;
    int lane;
  endclass

  // accepted demand waiting for its response
  class demand_c;
    logic [LINE_ADDR_W-1:0] line;
    int id;
    int lane;
    int slice;
    longint accept_cycle;
  endclass

  // accepted snoop waiting for its slice
  class snoop_c;
    logic [LINE_ADDR_W-1:0] line;
    bit wb;
    longint accept_cycle;
  endclass

endpackage
