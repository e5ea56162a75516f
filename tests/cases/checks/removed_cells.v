// Hold fix with a delay cell and a drive-1 buffer, and a four-input gate: every one is outside the restricted list
module removed_cells (clk, rst_n, scan_en, a, b, c, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire all4;
  wire held;
  wire late;
  sg13g2_and4_1 u_and (.A(a), .B(b), .C(c), .D(d), .X(all4));
  sg13g2_dlygate4sd3_1 hold1 (.A(all4), .X(held));
  sg13g2_buf_1 hold2 (.A(held), .X(late));
  sg13g2_sdfrbpq_1 u_flop (.CLK(clk), .D(late), .RESET_B(rst_n), .SCD(a), .SCE(scan_en), .Q(q));
endmodule
