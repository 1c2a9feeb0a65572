// ============================================================================
// mac_regs.sv : MAC settings, receive counters and PHY management
// ============================================================================

module mac_regs (
  input  logic        clk,
  input  logic        rst,              // register reset, not the pipeline flush

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Settings
  output logic [47:0] mac_addr,
  output logic [31:0] object_timeout,

  // Receive status, kept by framing and the watchdog
  input  logic [31:0] count_frames,
  input  logic [31:0] count_fcs,
  input  logic [31:0] count_dropped,
  input  logic [31:0] count_opened,
  input  logic [31:0] count_cut,
  input  logic [31:0] count_discarded,
  input  logic        link_up,
  input  logic [15:0] link_down_count,

  // PHY management pins, through the I/O flip-flops
  output logic        mdc_next,
  output logic        mdio_out_next,
  output logic        mdio_enable_next,
  input  logic        mdio_in
);

  // ==========================================================================
  // Register file
  // ==========================================================================
  // The request is registered before its decode, which keeps the address
  // compare and the read multiplexer in separate cycles. The MDIO command
  // write is decoded already at the request register, because it enables
  // the whole management port.
  logic        request, write, command_write;
  logic [5:0]  index;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request       <= 1'b0;
      command_write <= 1'b0;
    end else begin
      request       <= reg_req && reg_addr[11:8] == 4'h0;
      command_write <= reg_req && reg_we && reg_addr[11:2] == 10'h00A;
    end

  always_ff @(posedge clk) begin
    write      <= reg_we;
    index      <= reg_addr[7:2];
    write_data <= reg_wdata;
  end

  logic [26:0] mdio_command;
  logic        mdio_busy, mdio_no_phy, mdio_rejected, mdio_start;
  logic [15:0] mdio_read_data;

  assign mdio_start = command_write && !mdio_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mac_addr       <= 48'h02_00_00_00_00_01;
      object_timeout <= 32'd133333;
      mdio_command   <= '0;
      mdio_rejected  <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (command_write) begin
        mdio_rejected <= mdio_busy;
        if (!mdio_busy) mdio_command <= write_data[26:0];
      end

      if (request) begin
        reg_ack <= 1'b1;
        if (write)
          case (index)
            6'h00: mac_addr[31:0]  <= write_data;
            6'h01: mac_addr[47:32] <= write_data[15:0];
            6'h02: object_timeout  <= write_data;
            default: ;
          endcase
        case (index)
          6'h00:   reg_rdata <= mac_addr[31:0];
          6'h01:   reg_rdata <= {16'd0, mac_addr[47:32]};
          6'h02:   reg_rdata <= object_timeout;
          6'h03:   reg_rdata <= count_frames;
          6'h04:   reg_rdata <= count_fcs;
          6'h05:   reg_rdata <= count_dropped;
          6'h06:   reg_rdata <= {link_down_count, 15'd0, link_up};
          6'h07:   reg_rdata <= count_opened;
          6'h08:   reg_rdata <= count_cut;
          6'h09:   reg_rdata <= count_discarded;
          6'h0A:   reg_rdata <= {5'd0, mdio_command};
          6'h0B:   reg_rdata <= {mdio_busy, 13'd0, mdio_rejected, mdio_no_phy, mdio_read_data};
          default: reg_rdata <= '0;
        endcase
      end
    end

  // ==========================================================================
  // PHY management
  // ==========================================================================
  mac_mdio u_mdio (
    .clk             (clk),
    .rst             (rst),
    .start           (mdio_start),
    .write           (write_data[26]),
    .phy_address     (write_data[25:21]),
    .reg_address     (write_data[20:16]),
    .write_data      (write_data[15:0]),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .no_phy          (mdio_no_phy),
    .mdc_next        (mdc_next),
    .mdio_out_next   (mdio_out_next),
    .mdio_enable_next(mdio_enable_next),
    .mdio_in         (mdio_in)
  );

endmodule
