// AXI4-Lite master registers on core_clk around csidma's timing model
module csidma_chip (core_clk);
  input core_clk;

  wire [11:0] axil_awaddr;
  wire axil_awvalid;
  wire [31:0] axil_wdata;
  wire [3:0] axil_wstrb;
  wire axil_wvalid;
  wire axil_bready;
  wire [11:0] axil_araddr;
  wire axil_arvalid;
  wire axil_rready;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;
  wire ctl_phase;

  csidma u_csidma (
    .core_clk(core_clk),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_rready(axil_rready),
    .axil_awready(axil_awready),
    .axil_wready(axil_wready),
    .axil_bvalid(axil_bvalid),
    .axil_bresp(axil_bresp),
    .axil_arready(axil_arready),
    .axil_rvalid(axil_rvalid),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .irq(irq),
    .ctl_phase(ctl_phase)
  );

  // Master drives the inputs
  DFFHQNx1_ASAP7_75t_R master_awaddr_0 (.CLK(core_clk), .QN(axil_awaddr[0]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_1 (.CLK(core_clk), .QN(axil_awaddr[1]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_2 (.CLK(core_clk), .QN(axil_awaddr[2]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_3 (.CLK(core_clk), .QN(axil_awaddr[3]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_4 (.CLK(core_clk), .QN(axil_awaddr[4]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_5 (.CLK(core_clk), .QN(axil_awaddr[5]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_6 (.CLK(core_clk), .QN(axil_awaddr[6]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_7 (.CLK(core_clk), .QN(axil_awaddr[7]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_8 (.CLK(core_clk), .QN(axil_awaddr[8]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_9 (.CLK(core_clk), .QN(axil_awaddr[9]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_10 (.CLK(core_clk), .QN(axil_awaddr[10]));
  DFFHQNx1_ASAP7_75t_R master_awaddr_11 (.CLK(core_clk), .QN(axil_awaddr[11]));
  DFFHQNx1_ASAP7_75t_R master_awvalid (.CLK(core_clk), .QN(axil_awvalid));
  DFFHQNx1_ASAP7_75t_R master_wdata_0 (.CLK(core_clk), .QN(axil_wdata[0]));
  DFFHQNx1_ASAP7_75t_R master_wdata_1 (.CLK(core_clk), .QN(axil_wdata[1]));
  DFFHQNx1_ASAP7_75t_R master_wdata_2 (.CLK(core_clk), .QN(axil_wdata[2]));
  DFFHQNx1_ASAP7_75t_R master_wdata_3 (.CLK(core_clk), .QN(axil_wdata[3]));
  DFFHQNx1_ASAP7_75t_R master_wdata_4 (.CLK(core_clk), .QN(axil_wdata[4]));
  DFFHQNx1_ASAP7_75t_R master_wdata_5 (.CLK(core_clk), .QN(axil_wdata[5]));
  DFFHQNx1_ASAP7_75t_R master_wdata_6 (.CLK(core_clk), .QN(axil_wdata[6]));
  DFFHQNx1_ASAP7_75t_R master_wdata_7 (.CLK(core_clk), .QN(axil_wdata[7]));
  DFFHQNx1_ASAP7_75t_R master_wdata_8 (.CLK(core_clk), .QN(axil_wdata[8]));
  DFFHQNx1_ASAP7_75t_R master_wdata_9 (.CLK(core_clk), .QN(axil_wdata[9]));
  DFFHQNx1_ASAP7_75t_R master_wdata_10 (.CLK(core_clk), .QN(axil_wdata[10]));
  DFFHQNx1_ASAP7_75t_R master_wdata_11 (.CLK(core_clk), .QN(axil_wdata[11]));
  DFFHQNx1_ASAP7_75t_R master_wdata_12 (.CLK(core_clk), .QN(axil_wdata[12]));
  DFFHQNx1_ASAP7_75t_R master_wdata_13 (.CLK(core_clk), .QN(axil_wdata[13]));
  DFFHQNx1_ASAP7_75t_R master_wdata_14 (.CLK(core_clk), .QN(axil_wdata[14]));
  DFFHQNx1_ASAP7_75t_R master_wdata_15 (.CLK(core_clk), .QN(axil_wdata[15]));
  DFFHQNx1_ASAP7_75t_R master_wdata_16 (.CLK(core_clk), .QN(axil_wdata[16]));
  DFFHQNx1_ASAP7_75t_R master_wdata_17 (.CLK(core_clk), .QN(axil_wdata[17]));
  DFFHQNx1_ASAP7_75t_R master_wdata_18 (.CLK(core_clk), .QN(axil_wdata[18]));
  DFFHQNx1_ASAP7_75t_R master_wdata_19 (.CLK(core_clk), .QN(axil_wdata[19]));
  DFFHQNx1_ASAP7_75t_R master_wdata_20 (.CLK(core_clk), .QN(axil_wdata[20]));
  DFFHQNx1_ASAP7_75t_R master_wdata_21 (.CLK(core_clk), .QN(axil_wdata[21]));
  DFFHQNx1_ASAP7_75t_R master_wdata_22 (.CLK(core_clk), .QN(axil_wdata[22]));
  DFFHQNx1_ASAP7_75t_R master_wdata_23 (.CLK(core_clk), .QN(axil_wdata[23]));
  DFFHQNx1_ASAP7_75t_R master_wdata_24 (.CLK(core_clk), .QN(axil_wdata[24]));
  DFFHQNx1_ASAP7_75t_R master_wdata_25 (.CLK(core_clk), .QN(axil_wdata[25]));
  DFFHQNx1_ASAP7_75t_R master_wdata_26 (.CLK(core_clk), .QN(axil_wdata[26]));
  DFFHQNx1_ASAP7_75t_R master_wdata_27 (.CLK(core_clk), .QN(axil_wdata[27]));
  DFFHQNx1_ASAP7_75t_R master_wdata_28 (.CLK(core_clk), .QN(axil_wdata[28]));
  DFFHQNx1_ASAP7_75t_R master_wdata_29 (.CLK(core_clk), .QN(axil_wdata[29]));
  DFFHQNx1_ASAP7_75t_R master_wdata_30 (.CLK(core_clk), .QN(axil_wdata[30]));
  DFFHQNx1_ASAP7_75t_R master_wdata_31 (.CLK(core_clk), .QN(axil_wdata[31]));
  DFFHQNx1_ASAP7_75t_R master_wstrb_0 (.CLK(core_clk), .QN(axil_wstrb[0]));
  DFFHQNx1_ASAP7_75t_R master_wstrb_1 (.CLK(core_clk), .QN(axil_wstrb[1]));
  DFFHQNx1_ASAP7_75t_R master_wstrb_2 (.CLK(core_clk), .QN(axil_wstrb[2]));
  DFFHQNx1_ASAP7_75t_R master_wstrb_3 (.CLK(core_clk), .QN(axil_wstrb[3]));
  DFFHQNx1_ASAP7_75t_R master_wvalid (.CLK(core_clk), .QN(axil_wvalid));
  DFFHQNx1_ASAP7_75t_R master_bready (.CLK(core_clk), .QN(axil_bready));
  DFFHQNx1_ASAP7_75t_R master_araddr_0 (.CLK(core_clk), .QN(axil_araddr[0]));
  DFFHQNx1_ASAP7_75t_R master_araddr_1 (.CLK(core_clk), .QN(axil_araddr[1]));
  DFFHQNx1_ASAP7_75t_R master_araddr_2 (.CLK(core_clk), .QN(axil_araddr[2]));
  DFFHQNx1_ASAP7_75t_R master_araddr_3 (.CLK(core_clk), .QN(axil_araddr[3]));
  DFFHQNx1_ASAP7_75t_R master_araddr_4 (.CLK(core_clk), .QN(axil_araddr[4]));
  DFFHQNx1_ASAP7_75t_R master_araddr_5 (.CLK(core_clk), .QN(axil_araddr[5]));
  DFFHQNx1_ASAP7_75t_R master_araddr_6 (.CLK(core_clk), .QN(axil_araddr[6]));
  DFFHQNx1_ASAP7_75t_R master_araddr_7 (.CLK(core_clk), .QN(axil_araddr[7]));
  DFFHQNx1_ASAP7_75t_R master_araddr_8 (.CLK(core_clk), .QN(axil_araddr[8]));
  DFFHQNx1_ASAP7_75t_R master_araddr_9 (.CLK(core_clk), .QN(axil_araddr[9]));
  DFFHQNx1_ASAP7_75t_R master_araddr_10 (.CLK(core_clk), .QN(axil_araddr[10]));
  DFFHQNx1_ASAP7_75t_R master_araddr_11 (.CLK(core_clk), .QN(axil_araddr[11]));
  DFFHQNx1_ASAP7_75t_R master_arvalid (.CLK(core_clk), .QN(axil_arvalid));
  DFFHQNx1_ASAP7_75t_R master_rready (.CLK(core_clk), .QN(axil_rready));

  // Master samples the outputs
  DFFHQNx1_ASAP7_75t_R master_awready (.CLK(core_clk), .D(axil_awready));
  DFFHQNx1_ASAP7_75t_R master_wready (.CLK(core_clk), .D(axil_wready));
  DFFHQNx1_ASAP7_75t_R master_bvalid (.CLK(core_clk), .D(axil_bvalid));
  DFFHQNx1_ASAP7_75t_R master_bresp_0 (.CLK(core_clk), .D(axil_bresp[0]));
  DFFHQNx1_ASAP7_75t_R master_bresp_1 (.CLK(core_clk), .D(axil_bresp[1]));
  DFFHQNx1_ASAP7_75t_R master_arready (.CLK(core_clk), .D(axil_arready));
  DFFHQNx1_ASAP7_75t_R master_rvalid (.CLK(core_clk), .D(axil_rvalid));
  DFFHQNx1_ASAP7_75t_R master_rdata_0 (.CLK(core_clk), .D(axil_rdata[0]));
  DFFHQNx1_ASAP7_75t_R master_rdata_1 (.CLK(core_clk), .D(axil_rdata[1]));
  DFFHQNx1_ASAP7_75t_R master_rdata_2 (.CLK(core_clk), .D(axil_rdata[2]));
  DFFHQNx1_ASAP7_75t_R master_rdata_3 (.CLK(core_clk), .D(axil_rdata[3]));
  DFFHQNx1_ASAP7_75t_R master_rdata_4 (.CLK(core_clk), .D(axil_rdata[4]));
  DFFHQNx1_ASAP7_75t_R master_rdata_5 (.CLK(core_clk), .D(axil_rdata[5]));
  DFFHQNx1_ASAP7_75t_R master_rdata_6 (.CLK(core_clk), .D(axil_rdata[6]));
  DFFHQNx1_ASAP7_75t_R master_rdata_7 (.CLK(core_clk), .D(axil_rdata[7]));
  DFFHQNx1_ASAP7_75t_R master_rdata_8 (.CLK(core_clk), .D(axil_rdata[8]));
  DFFHQNx1_ASAP7_75t_R master_rdata_9 (.CLK(core_clk), .D(axil_rdata[9]));
  DFFHQNx1_ASAP7_75t_R master_rdata_10 (.CLK(core_clk), .D(axil_rdata[10]));
  DFFHQNx1_ASAP7_75t_R master_rdata_11 (.CLK(core_clk), .D(axil_rdata[11]));
  DFFHQNx1_ASAP7_75t_R master_rdata_12 (.CLK(core_clk), .D(axil_rdata[12]));
  DFFHQNx1_ASAP7_75t_R master_rdata_13 (.CLK(core_clk), .D(axil_rdata[13]));
  DFFHQNx1_ASAP7_75t_R master_rdata_14 (.CLK(core_clk), .D(axil_rdata[14]));
  DFFHQNx1_ASAP7_75t_R master_rdata_15 (.CLK(core_clk), .D(axil_rdata[15]));
  DFFHQNx1_ASAP7_75t_R master_rdata_16 (.CLK(core_clk), .D(axil_rdata[16]));
  DFFHQNx1_ASAP7_75t_R master_rdata_17 (.CLK(core_clk), .D(axil_rdata[17]));
  DFFHQNx1_ASAP7_75t_R master_rdata_18 (.CLK(core_clk), .D(axil_rdata[18]));
  DFFHQNx1_ASAP7_75t_R master_rdata_19 (.CLK(core_clk), .D(axil_rdata[19]));
  DFFHQNx1_ASAP7_75t_R master_rdata_20 (.CLK(core_clk), .D(axil_rdata[20]));
  DFFHQNx1_ASAP7_75t_R master_rdata_21 (.CLK(core_clk), .D(axil_rdata[21]));
  DFFHQNx1_ASAP7_75t_R master_rdata_22 (.CLK(core_clk), .D(axil_rdata[22]));
  DFFHQNx1_ASAP7_75t_R master_rdata_23 (.CLK(core_clk), .D(axil_rdata[23]));
  DFFHQNx1_ASAP7_75t_R master_rdata_24 (.CLK(core_clk), .D(axil_rdata[24]));
  DFFHQNx1_ASAP7_75t_R master_rdata_25 (.CLK(core_clk), .D(axil_rdata[25]));
  DFFHQNx1_ASAP7_75t_R master_rdata_26 (.CLK(core_clk), .D(axil_rdata[26]));
  DFFHQNx1_ASAP7_75t_R master_rdata_27 (.CLK(core_clk), .D(axil_rdata[27]));
  DFFHQNx1_ASAP7_75t_R master_rdata_28 (.CLK(core_clk), .D(axil_rdata[28]));
  DFFHQNx1_ASAP7_75t_R master_rdata_29 (.CLK(core_clk), .D(axil_rdata[29]));
  DFFHQNx1_ASAP7_75t_R master_rdata_30 (.CLK(core_clk), .D(axil_rdata[30]));
  DFFHQNx1_ASAP7_75t_R master_rdata_31 (.CLK(core_clk), .D(axil_rdata[31]));
  DFFHQNx1_ASAP7_75t_R master_rresp_0 (.CLK(core_clk), .D(axil_rresp[0]));
  DFFHQNx1_ASAP7_75t_R master_rresp_1 (.CLK(core_clk), .D(axil_rresp[1]));
  DFFHQNx1_ASAP7_75t_R master_irq (.CLK(core_clk), .D(irq));
  DFFHQNx1_ASAP7_75t_R master_ctl_phase (.CLK(core_clk), .D(ctl_phase));
endmodule
