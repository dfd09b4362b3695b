// ==============================================================================
// list_insert.sv : sorted list, next state after inserting keys
// ==============================================================================

module list_insert #(
  parameter int LENGTH = 12,
  parameter int PORTS  = 1,
  parameter int KEY_W  = 14
) (
  input  logic [LENGTH-1:0][KEY_W-1:0] list,
  input  logic [LENGTH-1:0]            list_valid,
  input  logic                         clear,
  input  logic [PORTS-1:0][KEY_W-1:0]  keys,
  input  logic [PORTS-1:0]             keys_valid,
  output logic [LENGTH-1:0][KEY_W-1:0] next_list,
  output logic [LENGTH-1:0]            next_valid
);

  // The keys must be in increasing order with the valid ones first, and no
  // key may equal a list entry. Without a valid key the list holds, and
  // entries pushed past the end are dropped.

  // below[j][i]: entry i stays ahead of key j. An empty key sits behind
  // everything, so that lone empty ports leave the list in place.
  logic [PORTS-1:0][LENGTH-1:0] below;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < LENGTH; i++) begin
        below[j][i] = !keys_valid[j] || (list_valid[i] && !clear && list[i] < keys[j]);
      end
    end
  end

  // Entry i moves back by the number of keys ahead of it, and key j lands
  // behind the entries ahead of it and the keys before it.
  function automatic logic stays(int j, int i);
    if (i < 0 || i >= LENGTH) return i < 0;
    if (j < 0) return 1'b0;
    if (j >= PORTS) return 1'b1;
    return below[j][i];
  endfunction

  always_comb begin
    for (int e = 0; e < LENGTH; e++) begin
      next_list[e]  = '0;
      next_valid[e] = 1'b0;
      for (int s = 0; s <= PORTS; s++) begin
        if (e - s >= 0 && !stays(s - 1, e - s) && stays(s, e - s)) begin
          next_list[e]  = next_list[e] | list[e-s];
          next_valid[e] = next_valid[e] | (list_valid[e-s] && !clear);
        end
      end
      for (int j = 0; j < PORTS; j++) begin
        if (e - j >= 0 && stays(j, e - j - 1) && !stays(j, e - j)) begin
          next_list[e]  = next_list[e] | keys[j];
          next_valid[e] = next_valid[e] | keys_valid[j];
        end
      end
    end
  end

endmodule
