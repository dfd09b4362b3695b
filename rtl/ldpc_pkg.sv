// ==============================================================================
// ldpc_pkg.sv : sizes, entry formats and GF(64) multiply
// ==============================================================================

package ldpc_pkg;

  // sizing
  localparam int CNU_COUNT = 1;

  // code
  localparam int LAYERS    = 4;
  localparam int CHECKS    = 48;
  localparam int COLUMNS   = 20;
  localparam int SYMBOLS   = 960;
  localparam int DEGREE    = 10;
  localparam int BANKS     = 4;
  localparam int SLOT      = 14;

  // lists
  localparam int SYM_W       = 6;
  localparam int POST_LLR_W  = 8;
  localparam int MSG_LLR_W   = 6;
  localparam int POST_LEN    = 12;
  localparam int ECN_LEN     = 8;
  localparam int MSG_LEN     = 8;
  localparam int POST_ENTRY_W = POST_LLR_W + SYM_W;
  localparam int MSG_ENTRY_W  = MSG_LLR_W + SYM_W;
  localparam int POST_LIST_W  = POST_LEN * POST_ENTRY_W;

  // entry formats, LLR in the upper bits
  typedef logic [POST_ENTRY_W-1:0] post_entry_t;
  typedef logic [MSG_ENTRY_W-1:0]  msg_entry_t;
  typedef logic [POST_LIST_W-1:0]  post_list_t;

  // GF(64) product, x^6 + x + 1
  function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ (11'(a) << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product[i]) begin
        product = product ^ (11'h43 << (i - 6));
      end
    end
    return product[5:0];
  endfunction

endpackage
