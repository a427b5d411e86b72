// Join compare of a table entry read from the SRAM against the op in its write cycle
module pie_join_compare (
  input  logic [127:0] entry,
  input  logic         held,
  input  logic [31:0]  signature,
  input  logic [1:0]   epoch,
  input  logic [23:0]  window_low,
  input  logic [23:0]  window_high,
  input  logic         window_wraps,
  input  logic         clearing,
  input  logic         write_descriptor,
  input  logic         write_sweep,
  output logic         write,
  output logic [7:0]   hop,
  output logic         match,
  output logic         live,
  output logic         tag_equal,
  output logic         retire
);

  // A >= B as a prefix tree. A bit pair propagates when a | ~b, which is enough because a
  // greater upper part has already decided the result. Bit 0 enters as greater-or-equal,
  // so the root of the tree is the answer with no final term.
  function automatic logic at_least(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] greater;
    logic [31:0] propagate;
    greater    = {8'h00, a & ~b};
    greater[0] = a[0] | ~b[0];
    propagate  = {8'hff, a | ~b};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i]   = greater[2*i+1] | (propagate[2*i+1] & greater[2*i]);
        propagate[i] = propagate[2*i+1] & propagate[2*i];
      end
    end
    return greater[0];
  endfunction

  // entry fields
  logic        stored_valid;
  logic [31:0] stored_tag;
  logic [23:0] stored_last;
  logic [7:0]  stored_hop;
  logic [1:0]  stored_epoch;

  assign stored_valid = entry[0];
  assign stored_tag   = entry[32:1];
  assign stored_last  = entry[114:91];
  assign stored_hop   = entry[122:115];
  assign stored_epoch = entry[124:123];

  // age interval
  logic above_low;
  logic below_high;
  logic in_window;

  // The interval [low, high] wraps past zero when the wrap bit is set, and then either
  // bound test is enough. That choice is a majority of the three bits.
  assign above_low  = at_least(stored_last, window_low);
  assign below_high = at_least(window_high, stored_last);
  assign in_window  = (above_low & below_high) | (window_wraps & (above_low | below_high));

  // decision
  assign tag_equal = ~|(stored_tag ^ signature);
  // An entry whose hold state has run out (held low) is valid in the table but never live.
  assign live      = stored_valid & held & (stored_epoch == epoch) & in_window;
  assign match     = write_descriptor & live & tag_equal;
  assign retire    = stored_valid & ~live;
  assign write     = clearing | write_descriptor | (write_sweep & retire);

  // hop count
  logic [7:0] hop_next;

  assign hop_next = &stored_hop ? 8'hff : stored_hop + 8'd1;
  assign hop      = hop_next & {8{match}};

endmodule
