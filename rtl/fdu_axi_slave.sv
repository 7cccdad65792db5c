// AXI4-Lite slave of the register file, on the divided clock.
// The port holds at most one write and one read and passes them one at a time
// to the core side over a four-phase handshake, in which reg_request rises
// with the access, reg_done answers it, and reg_request falls before the next.
// A core reset seen on core_rst_n closes the port and fails every access that
// the core side has not answered with SLVERR. The register file behind the
// port is reset from reg_rst_n, which follows the core reset only once the
// readies are low. After a reset of its own the port stays closed until the
// core side has finished any access from before.
module fdu_axi_slave
  import fdu_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_async_n,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_done,
  input  logic        reg_busy,
  input  logic [31:0] reg_read_data,
  input  logic [1:0]  reg_response,
  output logic        reg_rst_n
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Channel state
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        write_fail_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic        request_q;
  logic        request_write_q;
  logic        port_hold_q;
  logic        port_closed_q;

  logic [11:2] write_address_q;
  logic [11:2] read_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [1:0]  b_resp_q;
  logic [1:0]  r_resp_q;
  logic [31:0] r_data_q;

  // Transfers
  // Handshakes are taken from the registered readies and valids. Between an
  // asynchronous reset and its synchronous release the outputs are already
  // low, and the state seen in that window is cleared before it can start a
  // core access.
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;

  assign aw_fire = axi_awvalid & aw_ready_q;
  assign w_fire = axi_wvalid & w_ready_q;
  assign b_fire = axi_bready & b_valid_q;
  assign ar_fire = axi_arvalid & ar_ready_q;
  assign r_fire = axi_rready & r_valid_q;

  // Core side handshake
  logic core_free;
  logic write_ready;
  logic start_write;
  logic start_read;
  logic complete;
  logic complete_write;
  logic complete_read;

  assign core_free = core_rst_n & !port_hold_q & !request_q & !reg_busy & !reg_done;
  assign write_ready = aw_held_q & w_held_q & !write_fail_q;
  assign start_write = core_free & write_ready;
  assign start_read = core_free & !write_ready & ar_held_q;
  assign complete = core_rst_n & request_q & reg_done;
  assign complete_write = complete & request_write_q;
  assign complete_read = complete & !request_write_q;

  // Failed accesses
  // A core reset fails every access that the port holds, including one taken
  // as the reset arrives. A write that is still missing its address or data
  // is answered once the missing half has arrived.
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic write_fail_next;
  logic fail_write;
  logic fail_read;

  assign aw_held_next = (aw_held_q | aw_fire) & !complete_write;
  assign w_held_next = (w_held_q | w_fire) & !complete_write;
  assign write_fail_next = (write_fail_q | !core_rst_n) & (aw_held_next | w_held_next);
  assign fail_write = write_fail_next & aw_held_next & w_held_next;
  assign fail_read = !core_rst_n & ar_held_q;
  assign ar_held_next = (ar_held_q | ar_fire) & !complete_read & !fail_read;

  // Channel control
  logic port_open;
  logic b_valid_next;
  logic r_valid_next;

  assign port_open = core_rst_n & !port_hold_q;
  assign b_valid_next = (b_valid_q & !b_fire) | complete_write | fail_write;
  assign r_valid_next = (r_valid_q & !r_fire) | complete_read | fail_read;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      write_fail_q <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      request_q <= 1'b0;
      port_hold_q <= 1'b1;
      port_closed_q <= 1'b1;
    end else begin
      aw_held_q <= aw_held_next & !fail_write;
      w_held_q <= w_held_next & !fail_write;
      ar_held_q <= ar_held_next;
      write_fail_q <= write_fail_next & !fail_write;
      b_valid_q <= b_valid_next;
      r_valid_q <= r_valid_next;

      aw_ready_q <= port_open & !(aw_held_next & !fail_write) & !b_valid_next;
      w_ready_q <= port_open & !(w_held_next & !fail_write) & !b_valid_next;
      ar_ready_q <= port_open & !ar_held_next & !r_valid_next;
      port_closed_q <= !port_open;

      if (start_write | start_read) begin
        request_q <= 1'b1;
      end else if (complete | !core_rst_n) begin
        request_q <= 1'b0;
      end

      // The port opens once the core side holds no access from before
      if (!reg_busy & !reg_done) begin
        port_hold_q <= 1'b0;
      end
    end
  end

  // Access registers
  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_address_q <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data_q <= axi_wdata;
      write_strobe_q <= axi_wstrb;
    end
    if (ar_fire) begin
      read_address_q <= axi_araddr[11:2];
    end
    if (start_write | start_read) begin
      request_write_q <= start_write;
    end
  end

  // Responses
  always_ff @(posedge axi_clk) begin
    if (complete_write) begin
      b_resp_q <= reg_response;
    end else if (fail_write) begin
      b_resp_q <= RESP_SLVERR;
    end
    if (complete_read) begin
      r_resp_q <= reg_response;
      r_data_q <= reg_read_data;
    end else if (fail_read) begin
      r_resp_q <= RESP_SLVERR;
      r_data_q <= '0;
    end
  end

  // Core side fields
  // They stay still from the rise of reg_request until reg_done has fallen,
  // because the port takes no new address or data while it holds an access.
  assign reg_request = request_q;
  assign reg_write = request_write_q;
  assign reg_address = {request_write_q ? write_address_q : read_address_q, 2'b00};
  assign reg_write_data = write_data_q;
  assign reg_write_strobe = write_strobe_q;

  // Register file reset
  // The readies sample core_rst_n only at axi_clk edges, up to two core
  // cycles after the core side has seen it. So the register file enters the
  // core reset only from the core edge after an axi_clk edge that has lowered
  // every ready, and no transfer is taken while it is in reset. The release
  // is not delayed.
  assign reg_rst_n = core_rst_n | !port_closed_q;

  // Port outputs
  // Ready and valid fall at once with the port's own reset.
  assign axi_awready = aw_ready_q & axi_rst_async_n;
  assign axi_wready = w_ready_q & axi_rst_async_n;
  assign axi_arready = ar_ready_q & axi_rst_async_n;
  assign axi_bvalid = b_valid_q & axi_rst_async_n;
  assign axi_rvalid = r_valid_q & axi_rst_async_n;
  assign axi_bresp = b_resp_q;
  assign axi_rresp = r_resp_q;
  assign axi_rdata = r_data_q;

endmodule
