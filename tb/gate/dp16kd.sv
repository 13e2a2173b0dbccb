// Behavioural DP16KD for the netlist simulation, in the configurations Yosys maps to it
//
// Yosys installs DP16KD as a blackbox only, so the block RAM is modelled here
// from the port behaviour that its memory library describes: 18,432 bits
// seen as 9-, 18- or 36-bit words with the lowest address in the low bits,
// byte enables on the low address pins of the 18- and 36-bit ports, and an
// output latch that the port's asynchronous reset clears. A 9- or 18-bit
// port can also have the output register that flow/bram_outreg.py sets,
// loaded from the latch on the port's clock while OCE is high and cleared
// with the latch. Any other configuration stops the simulation.

module DP16KD (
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

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";

  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam int BITS = 18432;

  // The 36-bit configuration writes on port A and reads on port B, with
  // the low half of each word on the A pins and the high half on the B pins
  localparam bit wide = DATA_WIDTH_A == 36;

  // Pins as buses

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  logic [17:0] a_out, a_reg;
  logic [35:0] b_out;
  logic [17:0] b_reg;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
      wide ? b_out[17:0] : REGMODE_A == "OUTREG" ? a_reg : a_out;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
      wide ? b_out[35:18] : REGMODE_B == "OUTREG" ? b_reg : b_out[17:0];

  // Supported configurations

  function automatic bit width_ok(input int width);
    return width == 9 || width == 18 || width == 36;
  endfunction

  function automatic bit regmode_ok(input string mode);
    return mode == "NOREG" || mode == "OUTREG";
  endfunction

  function automatic bit mode_ok(input string mode);
    return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
  endfunction

  initial begin
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B) || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36) ||
        !regmode_ok(REGMODE_A) || !regmode_ok(REGMODE_B) || (wide && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")) ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        !mode_ok(WRITEMODE_A) || !mode_ok(WRITEMODE_B) || INIT_DATA != "STATIC" ||
        RESETMODE != "ASYNC")
      $fatal(1, "%m: DP16KD configuration not modelled (widths %0d/%0d, %s/%s, %s/%s, %s)", DATA_WIDTH_A,
             DATA_WIDTH_B, REGMODE_A, REGMODE_B, WRITEMODE_A, WRITEMODE_B, RESETMODE);
  end

  // Contents from INITVAL, 16 entries of 18 bits in each 320-bit value

  logic [BITS-1:0] memory;

  function automatic logic [319:0] initval(input int index);
    logic [319:0] table_values [64];
    table_values = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
                     INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
                     INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
                     INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
                     INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
                     INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
                     INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
                     INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};
    return table_values[index];
  endfunction

  initial begin
    for (int row = 0; row < 64; row++) begin
      logic [319:0] value;
      value = initval(row);
      for (int entry = 0; entry < 16; entry++)
        memory[(row * 16 + entry) * 18 +: 18] = value[entry * 20 +: 18];
    end
    a_out = '0;
    b_out = '0;
    a_reg = '0;
    b_reg = '0;
  end

  // Word position and byte enables of one port
  //
  // A 9-bit port addresses with pins 13:3, an 18-bit port with 13:4 and
  // byte enables on 1:0, a 36-bit port with 13:5 and byte enables on 3:0.

  function automatic int word_base(input int width, input logic [13:0] address);
    case (width)
      9:       return int'(address[13:3]) * 9;
      18:      return int'(address[13:4]) * 18;
      default: return int'(address[13:5]) * 36;
    endcase
  endfunction

  function automatic logic [3:0] byte_enables(input int width, input logic [13:0] address);
    case (width)
      9:       return 4'b0001;
      18:      return {2'b00, address[1:0]};
      default: return address[3:0];
    endcase
  endfunction

  wire [35:0] wide_data = {dib, dia};
  wire        clka = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clkb = CLKBMUX == "INV" ? !CLKB : CLKB;

  // Writes are nonblocking, so a read on the other port at the same edge
  // sees the old word
  task automatic write_port(input int width, input logic [13:0] address, input logic [35:0] data);
    int base;
    logic [3:0] enables;
    base    = word_base(width, address);
    enables = byte_enables(width, address);
    if ($isunknown(address) || $isunknown(enables)) begin
      memory <= 'x;
      return;
    end
    for (int b = 0; b < width / 9; b++)
      if (enables[b])
        memory[base + 9 * b +: 9] <= data[9 * b +: 9];
  endtask

  function automatic logic [35:0] read_port(input int width, input logic [13:0] address);
    logic [35:0] value;
    value = '0;
    if ($isunknown(address))
      return 'x;
    for (int b = 0; b < width / 9; b++)
      value[9 * b +: 9] = memory[word_base(width, address) + 9 * b +: 9];
    return value;
  endfunction

  function automatic logic [35:0] write_view(input int width, input logic [13:0] address, input logic [35:0] data,
                                             input logic [35:0] old);
    logic [35:0] value;
    logic [3:0]  enables;
    value   = old;
    enables = byte_enables(width, address);
    for (int b = 0; b < width / 9; b++)
      if (enables[b])
        value[9 * b +: 9] = data[9 * b +: 9];
    return value;
  endfunction

  wire cs_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire cs_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Port A

  always @(posedge clka or posedge RSTA) begin
    if (RSTA) begin
      a_out <= '0;
    end else if (CEA && cs_a) begin
      if (wide) begin
        if (WEA)
          write_port(36, ada, wide_data);
      end else begin
        logic [35:0] old, written;
        old     = read_port(DATA_WIDTH_A, ada);
        written = write_view(DATA_WIDTH_A, ada, {18'd0, dia}, old);
        if (WEA) begin
          write_port(DATA_WIDTH_A, ada, {18'd0, dia});
          if (WRITEMODE_A == "READBEFOREWRITE")
            a_out <= old[17:0];
          else if (WRITEMODE_A == "WRITETHROUGH")
            a_out <= written[17:0];
        end else begin
          a_out <= old[17:0];
        end
      end
    end
  end

  // Port B

  always @(posedge clkb or posedge RSTB) begin
    if (RSTB) begin
      b_out <= '0;
    end else if (CEB && cs_b) begin
      if (wide) begin
        b_out <= read_port(36, adb);
      end else begin
        logic [35:0] old, written;
        old     = read_port(DATA_WIDTH_B, adb);
        written = write_view(DATA_WIDTH_B, adb, {18'd0, dib}, old);
        if (WEB) begin
          write_port(DATA_WIDTH_B, adb, {18'd0, dib});
          if (WRITEMODE_B == "READBEFOREWRITE")
            b_out <= {18'd0, old[17:0]};
          else if (WRITEMODE_B == "WRITETHROUGH")
            b_out <= {18'd0, written[17:0]};
        end else begin
          b_out <= {18'd0, old[17:0]};
        end
      end
    end
  end

  // Output registers

  always @(posedge clka or posedge RSTA)
    if (RSTA)
      a_reg <= '0;
    else if (OCEA)
      a_reg <= a_out;

  always @(posedge clkb or posedge RSTB)
    if (RSTB)
      b_reg <= '0;
    else if (OCEB)
      b_reg <= b_out[17:0];

endmodule
