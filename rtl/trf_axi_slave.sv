// AXI4-Lite slave for identification, credit configuration, the counter clear and the counters.
module trf_axi_slave (
  input  logic         aclk,
  input  logic         reset_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic [255:0] counts,
  output logic [3:0]   operand_credits,
  output logic [3:0]   result_credits,
  output logic         clear_toggle
);

  localparam logic [31:0] IDENTIFICATION = 32'h4B54_5246;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  // WRITE ADDRESS AND DATA
  // Address and data are held until both have arrived, then the write acts in the next cycle.
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_word;         // byte address bits 11:2
  logic [3:0]  write_value;        // no register holds more than four bits
  logic        write_strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write_go;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign write_go = address_held & data_held;
  assign address_held_next = (address_held | address_accept) & ~write_go;
  assign data_held_next = (data_held | data_accept) & ~write_go;
  assign bvalid_next = write_go | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= ~address_held_next & ~bvalid_next;
      s_axi_wready <= ~data_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_accept)
      write_word <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge aclk) begin
    if (data_accept) begin
      write_value <= s_axi_wdata[3:0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // WRITE DECODE
  logic write_identification;
  logic write_command;
  logic write_operand_credits;
  logic write_result_credits;
  logic write_counter;
  logic write_mapped;

  assign write_identification = write_word == 10'h000;
  assign write_command = write_word == 10'h001;
  assign write_operand_credits = write_word == 10'h002;
  assign write_result_credits = write_word == 10'h003;
  assign write_counter = write_word[9:3] == 7'h08;
  assign write_mapped = write_identification | write_command | write_operand_credits | write_result_credits | write_counter;

  // CONFIGURATION REGISTERS
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      operand_credits <= 4'd8;
      result_credits <= 4'd4;
      clear_toggle <= 1'b0;
    end else if (write_go && write_strobe) begin
      if (write_operand_credits)
        operand_credits <= write_value[3:0];
      if (write_result_credits)
        result_credits <= write_value[3:0];
      if (write_command && write_value[0])
        clear_toggle <= ~clear_toggle;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge aclk) begin
    if (!reset_n)
      s_axi_bvalid <= 1'b0;
    else
      s_axi_bvalid <= bvalid_next;
  end

  always_ff @(posedge aclk) begin
    if (!reset_n)
      s_axi_bresp <= RESPONSE_OKAY;
    else if (write_go)
      s_axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  // READ DECODE
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    read_value = 32'b0;
    read_mapped = 1'b1;
    if (read_word[9:3] == 7'h08)
      read_value = counts[32*read_word[2:0] +: 32];
    else if (read_word == 10'h000)
      read_value = IDENTIFICATION;
    else if (read_word == 10'h002)
      read_value = {28'b0, operand_credits};
    else if (read_word == 10'h003)
      read_value = {28'b0, result_credits};
    else if (read_word != 10'h001)
      read_mapped = 1'b0;
  end

  // READ RESPONSE
  logic read_accept;
  logic rvalid_next;

  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_accept | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= ~rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (!reset_n)
      s_axi_rresp <= RESPONSE_OKAY;
    else if (read_accept)
      s_axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  // The read data register is not clock-gated because this unit has no scan enable input.
  always_ff @(posedge aclk) begin
    if (read_accept)
      s_axi_rdata <= read_value;
  end

endmodule
