// AXI read address and data control

module mc_axi_fabric_ctrl
  import mc_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_bridge_rst_n,
  input  logic         fabric_port_en,
  input  logic         fabric_pin_n,
  input  logic         scan_en,

  // Request FIFO
  input  logic         request_valid,
  output logic         request_pop,
  input  logic [33:0]  request_addr,

  // Fill FIFO
  output logic         write_valid,
  output logic [127:0] write_data,
  output logic         write_err,
  input  logic         room,

  // AXI4 read address
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [127:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int MAX_OUTSTANDING = NUM_MSHRS;
  localparam int COUNT_W = $clog2(MAX_OUTSTANDING + 1);

  logic               address_valid;
  logic               address_offered;
  logic [33:0]        address;
  logic               ready;
  logic               discard;
  logic [COUNT_W-1:0] outstanding;
  logic               address_accepted;
  logic               beat_accepted;
  logic               last_accepted;
  logic               beat_kept;
  logic               address_load;
  logic               discard_next;
  logic               address_clk;
  logic               beat_clk;

  // Gate the handshakes at the port
  assign address_offered = address_valid & fabric_port_en;
  assign axi_rready = ready & fabric_port_en;

  // Close ARVALID with the reset pin itself
  // AXI4 wants ARVALID low at every edge of a reset, power-up included, and the
  // synchronized enable falls only on the third edge. The pin reaches the port
  // alone and no register: an address taken internally during the reset is
  // issued again once the bridge reset has rewound the miss entries.
  assign axi_arvalid = address_offered & fabric_pin_n;

  assign address_accepted = address_offered & axi_arready;
  assign beat_accepted = axi_rvalid & axi_rready;
  assign last_accepted = beat_accepted & axi_rlast;

  // Load the next burst address
  // A burst counts as outstanding from the cycle its address is presented,
  // because the address can't be withdrawn once shown.
  assign address_load = request_valid
                      & ~discard
                      & (outstanding < COUNT_W'(MAX_OUTSTANDING))
                      & (~address_valid | address_accepted);
  assign request_pop = address_load;

  mc_clock_gate u_address_gate (
    .clk(fabric_clk),
    .enable(address_load | ~fabric_rst_n),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!fabric_rst_n) begin
      address <= '0;
    end else begin
      address <= request_addr;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      address_valid <= 1'b0;
    end else if (address_load) begin
      address_valid <= 1'b1;
    end else if (address_accepted) begin
      address_valid <= 1'b0;
    end
  end

  // Fixed burst attributes
  assign axi_araddr = {address, 6'b000000};
  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;

  // Count bursts in flight
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      outstanding <= '0;
    end else if (address_load != last_accepted) begin
      if (address_load) begin
        outstanding <= outstanding + 1'b1;
      end else begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  // Discard the bursts of a reset core side
  // No address loads while the bridge is in reset or bursts are discarded,
  // so the count only falls and the last old burst ends the discard.
  assign discard_next = (~fabric_bridge_rst_n | discard)
                      & ((outstanding > COUNT_W'(1)) | ((outstanding == COUNT_W'(1)) & ~last_accepted));

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      discard <= 1'b0;
      ready <= 1'b0;
    end else begin
      discard <= discard_next;
      ready <= ~fabric_bridge_rst_n | discard | room;
    end
  end

  // Register each kept beat
  assign beat_kept = beat_accepted & fabric_bridge_rst_n & ~discard;

  mc_clock_gate u_beat_gate (
    .clk(fabric_clk),
    .enable(beat_kept | ~fabric_rst_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_data <= axi_rdata;
    write_err <= (axi_rresp != 2'b00);
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_kept;
    end
  end

  // Arm the checks once reset has acted
  logic checks_armed;

  mc_check_arm u_checks_arm (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .armed(checks_armed)
  );

  // Check the returned beats
  always_ff @(posedge fabric_clk) begin
    if (checks_armed && beat_accepted) begin
      assert (outstanding != '0) else $error("read data without an outstanding burst");
      assert (axi_rid == 4'd0) else $error("read data with a foreign ID");
    end
  end

endmodule
