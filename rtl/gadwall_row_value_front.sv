// Row-value front end of one lane: base and step of the hit's layer, and strip minus base.
module gadwall_row_value_front (
  input  logic        clk,
  input  logic        reset,
  input  logic        accept,
  input  logic [2:0]  layer,
  input  logic [11:0] strip,
  input  logic [83:0] shadow_base,
  input  logic [83:0] shadow_step,
  output logic        valid,
  output logic [2:0]  hit_layer,
  output logic [14:0] offset,
  output logic [13:0] step
);

  // Codes 6 and 7 never pass qualification, so they share entries 4 and 5
  // to keep the select at six ways.
  function automatic logic [13:0] lookup(input logic [83:0] table_bits, input logic [2:0] code);
    case (code)
      3'd0: return table_bits[13:0];
      3'd1: return table_bits[27:14];
      3'd2: return table_bits[41:28];
      3'd3: return table_bits[55:42];
      3'd4, 3'd6: return table_bits[69:56];
      default: return table_bits[83:70];
    endcase
  endfunction

  logic [13:0] base;

  assign base = lookup(shadow_base, layer);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    hit_layer <= layer;
    offset <= {3'b000, strip} - {base[13], base};
    step <= lookup(shadow_step, layer);
  end

endmodule
