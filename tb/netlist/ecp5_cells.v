// ECP5 fabric cells for netlist simulation
`timescale 1ps / 1ps

// The parameter and port lists are the cells' own, so some stay unused here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// Look-up tables
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, B, C, D, output Z);
  assign Z = INIT[{D, C, B, A}];
endmodule

module LUT2 #(parameter [3:0] INIT = 4'h0) (input A, B, output Z);
  assign Z = INIT[{B, A}];
endmodule

// Wide-function multiplexers
module PFUMX (input ALUT, BLUT, C0, output Z);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (input D0, D1, SD, output Z);
  assign Z = SD ? D1 : D0;
endmodule

// Slice flip-flop
module TRELLIS_FF #(
  parameter GSR = "ENABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET",
  parameter LSRMODE = "LSR"
) (input CLK, LSR, CE, DI, M, output reg Q);
  localparam [0:0] RESET_VALUE = REGSET == "SET" ? 1'b1 : 1'b0;

  wire set_reset = LSRMUX == "INV" ? ~LSR : LSRMUX == "0" ? 1'b0 : LSR;
  wire enable = CEMUX == "INV" ? ~CE : CEMUX == "CE" ? CE : CEMUX == "0" ? 1'b0 : 1'b1;
  wire load_value = LSRMODE == "PRLD" ? M : RESET_VALUE;

  // Start from the reset value, as the global set and reset leaves every flip-flop
  initial Q = RESET_VALUE;

  // The clock pin goes straight into the event control: a clock taken through a continuous
  // assignment would reach the flip-flop a delta late and let it see data launched on the same edge.
  generate
    if (SRMODE == "ASYNC" && CLKMUX == "INV") begin : asynchronous_falling
      always @(negedge CLK or posedge set_reset)
        if (set_reset) Q <= load_value;
        else if (enable) Q <= DI;
    end else if (SRMODE == "ASYNC") begin : asynchronous_rising
      always @(posedge CLK or posedge set_reset)
        if (set_reset) Q <= load_value;
        else if (enable) Q <= DI;
    end else if (CLKMUX == "INV") begin : synchronous_falling
      always @(negedge CLK)
        if (set_reset) Q <= load_value;
        else if (enable) Q <= DI;
    end else begin : synchronous_rising
      always @(posedge CLK)
        if (set_reset) Q <= load_value;
        else if (enable) Q <= DI;
    end
  endgenerate
endmodule

// Carry chain, two bits
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
  // Each half: the four-input function propagates the carry, the two-input function of A and B
  // generates one, and an injected half takes neither and starts a fresh sum.
  wire propagate0 = INIT0[{D0, C0, B0, A0}];
  wire generate0 = INIT0[{B0, A0}];
  wire carry_in0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
  wire carry0 = propagate0 ? CIN : (INJECT1_0 == "YES" ? 1'b0 : generate0);
  assign S0 = propagate0 ^ carry_in0;

  wire propagate1 = INIT1[{D1, C1, B1, A1}];
  wire generate1 = INIT1[{B1, A1}];
  wire carry_in1 = INJECT1_1 == "YES" ? 1'b0 : carry0;
  assign COUT = propagate1 ? carry0 : (INJECT1_1 == "YES" ? 1'b0 : generate1);
  assign S1 = propagate1 ^ carry_in1;
endmodule

// Distributed RAM, 16 x 4, written on the clock and read at once
module TRELLIS_DPR16X4 #(
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE",
  parameter [63:0] INITVAL = 64'h0
) (input [3:0] DI, input [3:0] WAD, input WRE, WCK, input [3:0] RAD, output [3:0] DO);
  reg [3:0] memory [0:15];
  wire enable = WREMUX == "INV" ? ~WRE : WREMUX == "0" ? 1'b0 : WREMUX == "1" ? 1'b1 : WRE;
  integer i;

  initial for (i = 0; i < 16; i = i + 1) memory[i] = INITVAL[4 * i +: 4];

  generate
    if (WCKMUX == "INV") begin : falling
      always @(negedge WCK) if (enable) memory[WAD] <= DI;
    end else begin : rising
      always @(posedge WCK) if (enable) memory[WAD] <= DI;
    end
  endgenerate
  assign DO = memory[RAD];
endmodule

// Global set and reset, and the start-up block, which the netlist may name
module GSR (input GSR);
endmodule

module SGSR (input GSR, CLK);
endmodule

// Constant drivers
module VHI (output Z);
  assign Z = 1'b1;
endmodule

module VLO (output Z);
  assign Z = 1'b0;
endmodule

// Block RAM, 18 Kb in 9-bit granules, two ports of 1 to 18 bits or one 36-bit word. The 36-bit
// form takes the A pins as the low half of both data buses and the four A address bits 3 to 0 as
// byte enables, with port A writing and port B reading. Only zero initial contents are modelled,
// and any other value stops the run.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  reg memory [0:18431];
  integer i;
  initial begin
    for (i = 0; i < 18432; i = i + 1) memory[i] = 1'b0;
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0) begin
      $display("DP16KD: initial contents other than zero are not modelled");
      $finish;
    end
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // Decode a chip-select string such as "0b101"
  function automatic selected(input [39:0] code, input [2:0] pins);
    selected = pins == {code[23:16] == "1", code[15:8] == "1", code[7:0] == "1"};
  endfunction

  wire enable_a = CEA && selected(CSDECODE_A, {CSA2, CSA1, CSA0});
  wire enable_b = CEB && selected(CSDECODE_B, {CSB2, CSB1, CSB0});

  // Physical bit of data bit k of word w for a port width
  function automatic integer place(input integer width, input integer word, input integer k);
    if (width >= 9) place = width * word + k;
    else place = 9 * ((width * word + k) / 8) + (width * word + k) % 8;
  endfunction

  function automatic integer word_of(input integer width, input [13:0] address);
    case (width)
      1: word_of = address;
      2: word_of = address[13:1];
      4: word_of = address[13:2];
      9: word_of = address[13:3];
      18: word_of = address[13:4];
      default: word_of = address[13:5];
    endcase
  endfunction

  reg [35:0] latched_a, latched_b, registered_a, registered_b;
  initial begin
    latched_a = 0;
    latched_b = 0;
    registered_a = 0;
    registered_b = 0;
  end

  // Read and write one port
  task automatic access(input integer width, input [13:0] address, input [35:0] data, input write,
                        input [3:0] bytes, input through, input read_first, inout [35:0] latched);
    integer word, k;
    reg [35:0] old;
    begin
      word = word_of(width, address);
      old = 0;
      for (k = 0; k < width; k = k + 1) old[k] = memory[place(width, word, k)];
      if (write)
        for (k = 0; k < width; k = k + 1)
          if (width < 18 || bytes[k / 9]) memory[place(width, word, k)] = data[k];
      if (!write || read_first) latched = old;
      else if (through) begin
        latched = old;
        for (k = 0; k < width; k = k + 1) if (width < 18 || bytes[k / 9]) latched[k] = data[k];
      end
    end
  endtask

  wire [35:0] wide_data = {data_b, data_a};

  // Inverted clocks are not modelled, because the clock pins go straight into the event controls
  initial if (CLKAMUX == "INV" || CLKBMUX == "INV") begin
    $display("DP16KD: inverted clocks are not modelled");
    $finish;
  end

  // Update the outputs without blocking, so that flip-flops on the same edge see the old word,
  // as they do behind the block's clock-to-output delay
  reg [35:0] next_a, next_b;

  always @(posedge CLKA) begin
    next_a = latched_a;
    if (RSTA && RESETMODE == "SYNC") next_a = 0;
    else if (enable_a)
      if (WIDE) begin
        if (WEA) access(36, address_a, wide_data, 1'b1, address_a[3:0], 1'b0, 1'b0, next_a);
      end else
        access(DATA_WIDTH_A, address_a, {18'd0, data_a}, WEA, {2'b00, address_a[1:0]},
               WRITEMODE_A == "WRITETHROUGH", WRITEMODE_A == "READBEFOREWRITE", next_a);
    latched_a <= next_a;
    if (RSTA && RESETMODE == "SYNC") registered_a <= 0;
    else if (OCEA) registered_a <= latched_a;
  end

  always @(posedge CLKB) begin
    next_b = latched_b;
    if (RSTB && RESETMODE == "SYNC") next_b = 0;
    else if (enable_b)
      if (WIDE) access(36, address_b, 36'd0, 1'b0, 4'b0000, 1'b0, 1'b0, next_b);
      else
        access(DATA_WIDTH_B, address_b, {18'd0, data_b}, WEB, {2'b00, address_b[1:0]},
               WRITEMODE_B == "WRITETHROUGH", WRITEMODE_B == "READBEFOREWRITE", next_b);
    latched_b <= next_b;
    if (RSTB && RESETMODE == "SYNC") registered_b <= 0;
    else if (OCEB) registered_b <= latched_b;
  end

  always @(posedge RSTA) if (RESETMODE == "ASYNC") begin latched_a <= 0; registered_a <= 0; end
  always @(posedge RSTB) if (RESETMODE == "ASYNC") begin latched_b <= 0; registered_b <= 0; end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? registered_a : latched_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? registered_b : latched_b;
  wire [35:0] out_wide = REGMODE_B == "OUTREG" ? registered_b : latched_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    WIDE ? out_wide[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    WIDE ? out_wide[35:18] : out_b[17:0];
endmodule

// Tristate driver that synthesis leaves for the I/O cell of an inout pin
module \$_TBUF_ (input A, E, output Y);
  assign Y = E ? A : 1'bz;
endmodule

// I/O cell that synthesis makes of a BB buffer
module TRELLIS_IO #(parameter DIR = "INPUT") (inout B, input I, T, output O);
  generate
    if (DIR == "INPUT") begin : input_only
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_only
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : both
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
