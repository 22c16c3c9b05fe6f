`timescale 1ps/1ps

// yosys generic cells with 15 ps per gate and 20 ps from clock or clear to Q

module \$_BUF_ (input A, output Y);
  assign #15 Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  assign #15 Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign #15 Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  assign #15 Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  assign #15 Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  assign #15 Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign #15 Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  assign #15 Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  assign #15 Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  assign #15 Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign #15 Y = S ? B : A;
endmodule

module \$_NMUX_ (input A, input B, input S, output Y);
  assign #15 Y = S ? ~B : ~A;
endmodule

module \$_AOI3_ (input A, input B, input C, output Y);
  assign #15 Y = ~((A & B) | C);
endmodule

module \$_OAI3_ (input A, input B, input C, output Y);
  assign #15 Y = ~((A | B) & C);
endmodule

module \$_AOI4_ (input A, input B, input C, input D, output Y);
  assign #15 Y = ~((A & B) | (C & D));
endmodule

module \$_OAI4_ (input A, input B, input C, input D, output Y);
  assign #15 Y = ~((A | B) & (C | D));
endmodule

// flops, the only two kinds left after dfflegalize

module \$_DFF_P_ (input C, input D, output reg Q);
  always @(posedge C)
    Q <= #20 D;
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output reg Q);
  always @(posedge C or negedge R)
    if (!R)
      Q <= #20 1'b0;
    else
      Q <= #20 D;
endmodule
