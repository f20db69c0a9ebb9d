// Tracker entry states
package phe_entry_pkg;

  localparam int STATE_W = 3;

  localparam logic [STATE_W-1:0] STATE_FREE      = 3'd0;
  localparam logic [STATE_W-1:0] STATE_WAIT      = 3'd1;
  localparam logic [STATE_W-1:0] STATE_FILLED    = 3'd2;
  localparam logic [STATE_W-1:0] STATE_DEMANDED  = 3'd3;
  localparam logic [STATE_W-1:0] STATE_RETURNING = 3'd4;
  localparam logic [STATE_W-1:0] STATE_DROPPED   = 3'd5;

endpackage
