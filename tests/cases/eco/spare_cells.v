// A group of tied-off spare cells, as the layout places them
 TIELOx1_ASAP7_75t_R spare_g00_tielo_0 (.L(spare_g00_tie_0));
 TIEHIx1_ASAP7_75t_R spare_g00_tiehi_0 (.H());
 INVx2_ASAP7_75t_R spare_g00_invx2_0 (.A(spare_g00_tie_0),
    .Y());
 BUFx2_ASAP7_75t_R spare_g00_bufx2_0 (.A(spare_g00_tie_0),
    .Y());
 NAND2x1_ASAP7_75t_R spare_g00_nand2x1_0 (.A(spare_g00_tie_0),
    .B(spare_g00_tie_0),
    .Y());
 NOR2x1_ASAP7_75t_R spare_g00_nor2x1_0 (.A(spare_g00_tie_0),
    .B(spare_g00_tie_0),
    .Y());
 AOI22x1_ASAP7_75t_R spare_g00_aoi22x1_0 (.A1(spare_g00_tie_0),
    .A2(spare_g00_tie_0),
    .B1(spare_g00_tie_0),
    .B2(spare_g00_tie_0),
    .Y());
 SDFHx1_ASAP7_75t_R spare_g00_flop_core_clk_0 (.CLK(core_clk),
    .D(spare_g00_tie_0),
    .SE(spare_g00_tie_0),
    .SI(spare_g00_tie_0),
    .QN());
 SDFHx1_ASAP7_75t_R spare_g00_flop_rx_clk_0 (.CLK(rx_clk),
    .D(spare_g00_tie_0),
    .SE(spare_g00_tie_0),
    .SI(spare_g00_tie_0),
    .QN());
