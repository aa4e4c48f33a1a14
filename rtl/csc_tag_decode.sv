// Tag decode: each pixel's tag to its table select and black-only flag
module csc_tag_decode
  import csc_pkg::*;
(
  input  logic [2*LANES-1:0] tags,
  input  logic [7:0]         tag_map,
  output logic [LANES-1:0]   table_select,
  output logic [LANES-1:0]   black_only
);

  // tag t selects bit 2t and flags bit 2t+1
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      table_select[p] = tag_map[{tags[2*p +: 2], 1'b0}];
      black_only[p] = tag_map[{tags[2*p +: 2], 1'b1}];
    end
  end

endmodule
