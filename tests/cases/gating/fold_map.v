// A memory write port behind a folded clock gate writes only while the gate is open. The port
// comes out under a type of its own, because techmap would look for the memory itself.
(* techmap_celltype = "$__gated_memwr" *)
module gated_memwr (CLK, EN, ADDR, DATA, GATE);
  parameter MEMID = "";
  parameter ABITS = 1;
  parameter WIDTH = 1;
  parameter CLK_ENABLE = 1;
  parameter CLK_POLARITY = 1;
  parameter PORTID = 0;
  parameter PRIORITY_MASK = 0;

  input CLK;
  input GATE;
  input [WIDTH-1:0] EN;
  input [ABITS-1:0] ADDR;
  input [WIDTH-1:0] DATA;

  \$__plain_memwr #(
    .MEMID(MEMID),
    .ABITS(ABITS),
    .WIDTH(WIDTH),
    .CLK_ENABLE(CLK_ENABLE),
    .CLK_POLARITY(CLK_POLARITY),
    .PORTID(PORTID),
    .PRIORITY_MASK(PRIORITY_MASK)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(EN & {WIDTH{GATE}}),
    .ADDR(ADDR),
    .DATA(DATA)
  );
endmodule
