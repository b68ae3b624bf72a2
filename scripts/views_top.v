// Smallest top around one mse, with every port brought out under its own name, for the view check.
module mse_top (
  input          core_clk,
  input          fabric_clk,
  input          core_rst_n,
  input          fabric_rst_n,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input  [127:0] s_csi_tdata,
  input          s_csi_tvalid,
  input          s_csi_tlast,
  input          s_csi_tuser,
  output         s_csi_tready,
  output [127:0] m_spec_tdata,
  output         m_spec_tvalid,
  output         m_spec_tlast,
  output [15:0]  m_spec_tuser,
  input          m_spec_tready
);

  mse u_mse (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_csi_tdata   (s_csi_tdata),
    .s_csi_tvalid  (s_csi_tvalid),
    .s_csi_tlast   (s_csi_tlast),
    .s_csi_tuser   (s_csi_tuser),
    .s_csi_tready  (s_csi_tready),
    .m_spec_tdata  (m_spec_tdata),
    .m_spec_tvalid (m_spec_tvalid),
    .m_spec_tlast  (m_spec_tlast),
    .m_spec_tuser  (m_spec_tuser),
    .m_spec_tready (m_spec_tready)
  );

endmodule
