// Testbench reference model
package phe_tb_pkg;

  import phe_pkg::*;

  localparam int ENTRIES = 32;
  localparam int ROWS = 128;

  // pipeline, counted from acceptance at the port: match in cycle 3, hint allocation in cycle 4,
  // response in cycle 5, first beat of an uncontended hit in cycle 7
  localparam longint MATCH_LAG = 3;
  localparam longint HINT_LAG = 4;
  localparam longint RSP_LAG = 5;
  localparam longint MATCH_TO_RSP = 2;
  localparam int HIT_LATENCY = 7;

  // a hint can be overtaken by later hints to its slice for two rounds of the steering
  localparam longint REORDER_WINDOW = 16;
  localparam int REORDER_MARGIN = 16;

  // read data takes effect in the slice between these cycles after the port
  localparam longint READ_LAG_MIN = 1;
  localparam longint READ_LAG_MAX = 4;

  // an allocation whose early read has not come by then is counted lost
  localparam longint READ_DEADLINE = 400;

  typedef enum int {
    S_WAIT,
    S_FILLED,
    S_DEMANDED,
    S_RETURNING,
    S_DROPPED
  } state_t;

  // requester and stream of one hint
  typedef logic [REQUESTER_W+STREAM_W-1:0] owner_t;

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

  // history row, 7-bit fold of bits 45:3
  function automatic int history_row(logic [LINE_ADDR_W-1:0] line);
    logic [6:0] fold;
    fold = line[9:3] ^ line[16:10] ^ line[23:17] ^ line[30:24] ^ line[37:31] ^ line[44:38];
    fold[0] = fold[0] ^ line[45];
    return int'(fold);
  endfunction

  // line address with a chosen home slice and history row
  function automatic logic [LINE_ADDR_W-1:0] make_line(int slice, int row, logic [LINE_ADDR_W-1:0] seed);
    logic [LINE_ADDR_W-1:0] line;

    // set the row with bits 9:3, then the slice with bits 2:0, which the row leaves out
    line = seed;
    line[9:3] = 7'd0;
    line[9:3] = 7'(row) ^ 7'(history_row(line));
    line[2:0] = 3'd0;
    line[2:0] = 3'(slice) ^ 3'(home_slice(line));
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

  // requester and stream of a hint flit
  function automatic owner_t flit_owner(logic [FLIT_W-1:0] flit);
    return flit[LINE_ADDR_W +: REQUESTER_W + STREAM_W];
  endfunction

  // one line return the model expects
  class return_c;
    int lane;
    int id;
    logic [LINE_ADDR_W-1:0] line;
    int slice;
    owner_t owners [$];
    bit data_known;
    logic [LINE_W-1:0] data;
    logic [DIR_W-1:0] dir;
    bit err;
    stale_t stale;
    longint accept_cycle;
    longint hit_cycle;
    bit filled_at_hit;
    bit timed;
    longint rsp_cycle;
    bit anchored;
    longint anchor_cycle;
    int passed_by;
  endclass

  // one tracker entry that is not free
  class entry_c;
    logic [LINE_ADDR_W-1:0] line;
    int index;
    state_t state;
    owner_t owners [$];
    logic [DIR_W-1:0] dir;
    bit err;
    logic [LINE_W-1:0] data;
    longint alloc_cycle;
    longint alloc_latest;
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
    owner_t owners [$];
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
