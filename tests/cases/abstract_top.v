// hpt_top between the controller's registers, one for each port

module abstract_top (core_clk, ing_clk);
  input core_clk;
  input ing_clk;

  wire core_clk_block;
  wire ing_clk_block;
  wire core_rst_n;
  wire ing_rst_n;
  wire link_valid;
  wire [63:0] link_data;
  wire rpt_tready;
  wire scan_en;
  wire scan_mode;
  wire [7:0] scan_in;
  wire link_ready;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  wire [7:0] scan_out;

  hpt_top u_block (
    .core_clk(core_clk_block),
    .ing_clk(ing_clk_block),
    .core_rst_n(core_rst_n),
    .ing_rst_n(ing_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .rpt_tready(rpt_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .link_ready(link_ready),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .scan_out(scan_out)
  );

  // The block's clock pins are driven through a buffer, so that its models
  // are read at a real clock slew.
  BUFx2_ASAP7_75t_R core_clk_buffer (.A(core_clk), .Y(core_clk_block));
  BUFx2_ASAP7_75t_R ing_clk_buffer (.A(ing_clk), .Y(ing_clk_block));

  // link inputs
  DFFHQNx1_ASAP7_75t_R launch_link_valid (.CLK(ing_clk), .D(link_valid), .QN(link_valid));
  DFFHQNx1_ASAP7_75t_R launch_link_data_0 (.CLK(ing_clk), .D(link_data[0]), .QN(link_data[0]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_1 (.CLK(ing_clk), .D(link_data[1]), .QN(link_data[1]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_2 (.CLK(ing_clk), .D(link_data[2]), .QN(link_data[2]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_3 (.CLK(ing_clk), .D(link_data[3]), .QN(link_data[3]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_4 (.CLK(ing_clk), .D(link_data[4]), .QN(link_data[4]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_5 (.CLK(ing_clk), .D(link_data[5]), .QN(link_data[5]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_6 (.CLK(ing_clk), .D(link_data[6]), .QN(link_data[6]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_7 (.CLK(ing_clk), .D(link_data[7]), .QN(link_data[7]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_8 (.CLK(ing_clk), .D(link_data[8]), .QN(link_data[8]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_9 (.CLK(ing_clk), .D(link_data[9]), .QN(link_data[9]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_10 (.CLK(ing_clk), .D(link_data[10]), .QN(link_data[10]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_11 (.CLK(ing_clk), .D(link_data[11]), .QN(link_data[11]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_12 (.CLK(ing_clk), .D(link_data[12]), .QN(link_data[12]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_13 (.CLK(ing_clk), .D(link_data[13]), .QN(link_data[13]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_14 (.CLK(ing_clk), .D(link_data[14]), .QN(link_data[14]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_15 (.CLK(ing_clk), .D(link_data[15]), .QN(link_data[15]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_16 (.CLK(ing_clk), .D(link_data[16]), .QN(link_data[16]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_17 (.CLK(ing_clk), .D(link_data[17]), .QN(link_data[17]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_18 (.CLK(ing_clk), .D(link_data[18]), .QN(link_data[18]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_19 (.CLK(ing_clk), .D(link_data[19]), .QN(link_data[19]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_20 (.CLK(ing_clk), .D(link_data[20]), .QN(link_data[20]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_21 (.CLK(ing_clk), .D(link_data[21]), .QN(link_data[21]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_22 (.CLK(ing_clk), .D(link_data[22]), .QN(link_data[22]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_23 (.CLK(ing_clk), .D(link_data[23]), .QN(link_data[23]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_24 (.CLK(ing_clk), .D(link_data[24]), .QN(link_data[24]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_25 (.CLK(ing_clk), .D(link_data[25]), .QN(link_data[25]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_26 (.CLK(ing_clk), .D(link_data[26]), .QN(link_data[26]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_27 (.CLK(ing_clk), .D(link_data[27]), .QN(link_data[27]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_28 (.CLK(ing_clk), .D(link_data[28]), .QN(link_data[28]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_29 (.CLK(ing_clk), .D(link_data[29]), .QN(link_data[29]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_30 (.CLK(ing_clk), .D(link_data[30]), .QN(link_data[30]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_31 (.CLK(ing_clk), .D(link_data[31]), .QN(link_data[31]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_32 (.CLK(ing_clk), .D(link_data[32]), .QN(link_data[32]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_33 (.CLK(ing_clk), .D(link_data[33]), .QN(link_data[33]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_34 (.CLK(ing_clk), .D(link_data[34]), .QN(link_data[34]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_35 (.CLK(ing_clk), .D(link_data[35]), .QN(link_data[35]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_36 (.CLK(ing_clk), .D(link_data[36]), .QN(link_data[36]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_37 (.CLK(ing_clk), .D(link_data[37]), .QN(link_data[37]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_38 (.CLK(ing_clk), .D(link_data[38]), .QN(link_data[38]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_39 (.CLK(ing_clk), .D(link_data[39]), .QN(link_data[39]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_40 (.CLK(ing_clk), .D(link_data[40]), .QN(link_data[40]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_41 (.CLK(ing_clk), .D(link_data[41]), .QN(link_data[41]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_42 (.CLK(ing_clk), .D(link_data[42]), .QN(link_data[42]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_43 (.CLK(ing_clk), .D(link_data[43]), .QN(link_data[43]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_44 (.CLK(ing_clk), .D(link_data[44]), .QN(link_data[44]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_45 (.CLK(ing_clk), .D(link_data[45]), .QN(link_data[45]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_46 (.CLK(ing_clk), .D(link_data[46]), .QN(link_data[46]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_47 (.CLK(ing_clk), .D(link_data[47]), .QN(link_data[47]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_48 (.CLK(ing_clk), .D(link_data[48]), .QN(link_data[48]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_49 (.CLK(ing_clk), .D(link_data[49]), .QN(link_data[49]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_50 (.CLK(ing_clk), .D(link_data[50]), .QN(link_data[50]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_51 (.CLK(ing_clk), .D(link_data[51]), .QN(link_data[51]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_52 (.CLK(ing_clk), .D(link_data[52]), .QN(link_data[52]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_53 (.CLK(ing_clk), .D(link_data[53]), .QN(link_data[53]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_54 (.CLK(ing_clk), .D(link_data[54]), .QN(link_data[54]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_55 (.CLK(ing_clk), .D(link_data[55]), .QN(link_data[55]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_56 (.CLK(ing_clk), .D(link_data[56]), .QN(link_data[56]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_57 (.CLK(ing_clk), .D(link_data[57]), .QN(link_data[57]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_58 (.CLK(ing_clk), .D(link_data[58]), .QN(link_data[58]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_59 (.CLK(ing_clk), .D(link_data[59]), .QN(link_data[59]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_60 (.CLK(ing_clk), .D(link_data[60]), .QN(link_data[60]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_61 (.CLK(ing_clk), .D(link_data[61]), .QN(link_data[61]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_62 (.CLK(ing_clk), .D(link_data[62]), .QN(link_data[62]));
  DFFHQNx1_ASAP7_75t_R launch_link_data_63 (.CLK(ing_clk), .D(link_data[63]), .QN(link_data[63]));

  // stream ready
  DFFHQNx1_ASAP7_75t_R launch_rpt_tready (.CLK(core_clk), .D(rpt_tready), .QN(rpt_tready));

  // resets
  DFFHQNx1_ASAP7_75t_R launch_core_rst_n (.CLK(core_clk), .D(core_rst_n), .QN(core_rst_n));
  DFFHQNx1_ASAP7_75t_R launch_ing_rst_n (.CLK(ing_clk), .D(ing_rst_n), .QN(ing_rst_n));

  // test inputs
  DFFHQNx1_ASAP7_75t_R launch_scan_en (.CLK(core_clk), .D(scan_en), .QN(scan_en));
  DFFHQNx1_ASAP7_75t_R launch_scan_mode (.CLK(core_clk), .D(scan_mode), .QN(scan_mode));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_0 (.CLK(ing_clk), .D(scan_in[0]), .QN(scan_in[0]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_1 (.CLK(core_clk), .D(scan_in[1]), .QN(scan_in[1]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_2 (.CLK(core_clk), .D(scan_in[2]), .QN(scan_in[2]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_3 (.CLK(core_clk), .D(scan_in[3]), .QN(scan_in[3]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_4 (.CLK(core_clk), .D(scan_in[4]), .QN(scan_in[4]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_5 (.CLK(core_clk), .D(scan_in[5]), .QN(scan_in[5]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_6 (.CLK(core_clk), .D(scan_in[6]), .QN(scan_in[6]));
  DFFHQNx1_ASAP7_75t_R launch_scan_in_7 (.CLK(core_clk), .D(scan_in[7]), .QN(scan_in[7]));

  // link ready
  DFFHQNx1_ASAP7_75t_R capture_link_ready (.CLK(ing_clk), .D(link_ready), .QN());

  // report stream
  DFFHQNx1_ASAP7_75t_R capture_rpt_tvalid (.CLK(core_clk), .D(rpt_tvalid), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_0 (.CLK(core_clk), .D(rpt_tdata[0]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_1 (.CLK(core_clk), .D(rpt_tdata[1]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_2 (.CLK(core_clk), .D(rpt_tdata[2]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_3 (.CLK(core_clk), .D(rpt_tdata[3]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_4 (.CLK(core_clk), .D(rpt_tdata[4]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_5 (.CLK(core_clk), .D(rpt_tdata[5]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_6 (.CLK(core_clk), .D(rpt_tdata[6]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_7 (.CLK(core_clk), .D(rpt_tdata[7]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_8 (.CLK(core_clk), .D(rpt_tdata[8]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_9 (.CLK(core_clk), .D(rpt_tdata[9]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_10 (.CLK(core_clk), .D(rpt_tdata[10]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_11 (.CLK(core_clk), .D(rpt_tdata[11]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_12 (.CLK(core_clk), .D(rpt_tdata[12]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_13 (.CLK(core_clk), .D(rpt_tdata[13]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_14 (.CLK(core_clk), .D(rpt_tdata[14]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_15 (.CLK(core_clk), .D(rpt_tdata[15]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_16 (.CLK(core_clk), .D(rpt_tdata[16]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_17 (.CLK(core_clk), .D(rpt_tdata[17]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_18 (.CLK(core_clk), .D(rpt_tdata[18]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_19 (.CLK(core_clk), .D(rpt_tdata[19]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_20 (.CLK(core_clk), .D(rpt_tdata[20]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_21 (.CLK(core_clk), .D(rpt_tdata[21]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_22 (.CLK(core_clk), .D(rpt_tdata[22]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_23 (.CLK(core_clk), .D(rpt_tdata[23]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_24 (.CLK(core_clk), .D(rpt_tdata[24]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_25 (.CLK(core_clk), .D(rpt_tdata[25]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_26 (.CLK(core_clk), .D(rpt_tdata[26]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_27 (.CLK(core_clk), .D(rpt_tdata[27]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_28 (.CLK(core_clk), .D(rpt_tdata[28]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_29 (.CLK(core_clk), .D(rpt_tdata[29]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_30 (.CLK(core_clk), .D(rpt_tdata[30]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_31 (.CLK(core_clk), .D(rpt_tdata[31]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_32 (.CLK(core_clk), .D(rpt_tdata[32]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_33 (.CLK(core_clk), .D(rpt_tdata[33]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_34 (.CLK(core_clk), .D(rpt_tdata[34]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_35 (.CLK(core_clk), .D(rpt_tdata[35]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_36 (.CLK(core_clk), .D(rpt_tdata[36]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_37 (.CLK(core_clk), .D(rpt_tdata[37]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_38 (.CLK(core_clk), .D(rpt_tdata[38]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_39 (.CLK(core_clk), .D(rpt_tdata[39]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_40 (.CLK(core_clk), .D(rpt_tdata[40]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_41 (.CLK(core_clk), .D(rpt_tdata[41]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_42 (.CLK(core_clk), .D(rpt_tdata[42]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_43 (.CLK(core_clk), .D(rpt_tdata[43]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_44 (.CLK(core_clk), .D(rpt_tdata[44]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_45 (.CLK(core_clk), .D(rpt_tdata[45]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_46 (.CLK(core_clk), .D(rpt_tdata[46]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_47 (.CLK(core_clk), .D(rpt_tdata[47]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_48 (.CLK(core_clk), .D(rpt_tdata[48]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_49 (.CLK(core_clk), .D(rpt_tdata[49]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_50 (.CLK(core_clk), .D(rpt_tdata[50]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_51 (.CLK(core_clk), .D(rpt_tdata[51]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_52 (.CLK(core_clk), .D(rpt_tdata[52]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_53 (.CLK(core_clk), .D(rpt_tdata[53]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_54 (.CLK(core_clk), .D(rpt_tdata[54]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_55 (.CLK(core_clk), .D(rpt_tdata[55]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_56 (.CLK(core_clk), .D(rpt_tdata[56]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_57 (.CLK(core_clk), .D(rpt_tdata[57]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_58 (.CLK(core_clk), .D(rpt_tdata[58]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_59 (.CLK(core_clk), .D(rpt_tdata[59]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_60 (.CLK(core_clk), .D(rpt_tdata[60]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_61 (.CLK(core_clk), .D(rpt_tdata[61]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_62 (.CLK(core_clk), .D(rpt_tdata[62]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tdata_63 (.CLK(core_clk), .D(rpt_tdata[63]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rpt_tlast (.CLK(core_clk), .D(rpt_tlast), .QN());

  // scan outputs
  DFFHQNx1_ASAP7_75t_R capture_scan_out_0 (.CLK(ing_clk), .D(scan_out[0]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_1 (.CLK(core_clk), .D(scan_out[1]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_2 (.CLK(core_clk), .D(scan_out[2]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_3 (.CLK(core_clk), .D(scan_out[3]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_4 (.CLK(core_clk), .D(scan_out[4]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_5 (.CLK(core_clk), .D(scan_out[5]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_6 (.CLK(core_clk), .D(scan_out[6]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_scan_out_7 (.CLK(core_clk), .D(scan_out[7]), .QN());
endmodule
