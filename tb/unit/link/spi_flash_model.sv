// SPI NOR flash model: READ, PP, SE (64 KB), RDSR, WREN, mode 0.
`timescale 1ps/1ps
module spi_flash_model #(
  parameter int PROGRAM_NS = 20000,
  parameter int ERASE_NS   = 50000,
  parameter int OUTPUT_NS  = 6          // clock low to MISO valid
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);
  logic [7:0]  memory [logic [23:0]];
  logic [7:0]  page_data [256];
  logic        page_loaded [256];
  logic        wip = 0, wel = 0;
  logic [7:0]  opcode, shift_in, shift_out;
  logic [23:0] address;
  int          bit_count, byte_count;
  int          programs = 0, erases = 0, enables = 0;
  int          busy_commands = 0;   // instructions other than a status read while busy
  bit          protocol_error = 0;
  bit          ignored;

  function automatic logic [7:0] peek(input logic [23:0] a);
    return memory.exists(a) ? memory[a] : 8'hFF;
  endfunction

  task automatic poke(input logic [23:0] a, input logic [7:0] v);
    memory[a] = v;
  endtask

  task automatic clear();
    memory.delete();
  endtask

  initial miso = 1'b0;

  // New frame
  always @(negedge cs_n) begin
    bit_count  = 0;
    byte_count = 0;
    opcode     = 8'h00;
    ignored    = 0;
    for (int n = 0; n < 256; n++) page_loaded[n] = 0;
  end

  // Input on the rising edge
  always @(posedge sck) if (!cs_n) begin
    shift_in = {shift_in[6:0], mosi};
    bit_count++;
    if (bit_count == 8) begin
      bit_count = 0;
      take_byte(shift_in);
      byte_count++;
    end
  end

  // Output after the falling edge
  always @(negedge sck) if (!cs_n) begin
    logic value;
    value = shift_out[7];
    shift_out = {shift_out[6:0], 1'b0};
    #(OUTPUT_NS * 1000) miso = value;
  end

  task automatic take_byte(input logic [7:0] value);
    // While it programs or erases, the part ignores every instruction but a
    // status read and leaves its output released, which reads as ones.
    if (ignored) begin
      shift_out = 8'hFF;
    end else if (byte_count == 0 && wip && value != 8'h05) begin
      $display("[%0t] ERROR flash model: opcode %h while busy", $time, value);
      opcode    = value;
      ignored   = 1;
      shift_out = 8'hFF;
      busy_commands++;
      protocol_error = 1;
    end else if (byte_count == 0) begin
      opcode = value;
      unique case (value)
        8'h06: begin wel = 1; enables++; end
        8'h05: shift_out = {6'd0, wel, wip};
        8'h03, 8'h02, 8'hD8: ;
        default: begin
          $display("[%0t] flash model: unknown opcode %h", $time, value);
          protocol_error = 1;
        end
      endcase
    end else if (byte_count <= 3 && opcode inside {8'h03, 8'h02, 8'hD8}) begin
      address = {address[15:0], value};
      if (byte_count == 3 && opcode == 8'h03) shift_out = peek(address);
    end else begin
      unique case (opcode)
        8'h05: shift_out = {6'd0, wel, wip};
        8'h03: begin
          address   = address + 1'b1;
          shift_out = peek(address);
        end
        8'h02: begin
          page_data[address[7:0]]   = value;
          page_loaded[address[7:0]] = 1;
          address[7:0] = address[7:0] + 1'b1;
        end
        default: ;
      endcase
    end
    // The first read byte leaves at once, so it is loaded with the last address byte
  endtask

  // Commands act when the select rises
  always @(posedge cs_n) begin
    if (bit_count != 0 && opcode != 8'h05) begin
      $display("[%0t] flash model: select rose inside a byte", $time);
      protocol_error = 1;
    end
    if (ignored) begin
      shift_out = 8'hFF;
    end else if (opcode == 8'h02 && byte_count >= 4 && wel && !wip) begin
      for (int n = 0; n < 256; n++)
        if (page_loaded[n]) memory[{address[23:8], 8'(n)}] = peek({address[23:8], 8'(n)}) & page_data[n];
      programs++;
      busy_for(PROGRAM_NS);
    end else if (opcode == 8'hD8 && byte_count == 4 && wel && !wip) begin
      for (int n = 0; n < 65536; n++) memory.delete({address[23:16], 16'(n)});
      erases++;
      busy_for(ERASE_NS);
    end
  end

  task automatic busy_for(input int ns);
    wel = 0;
    wip = 1;
    fork
      begin
        #(ns * 1000);
        wip = 0;
      end
    join_none
  endtask
endmodule
