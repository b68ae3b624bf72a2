`timescale 1ns/1ps

// Four-state run of the RTL from an unknown start state, watching every control output for X and Z.
module four_state_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] s_csi_tdata = '0;
  logic         s_csi_tvalid = 1'b0;
  logic         s_csi_tlast = 1'b0;
  logic         s_csi_tuser = 1'b0;
  logic         s_csi_tready;
  logic [127:0] m_spec_tdata;
  logic         m_spec_tvalid;
  logic         m_spec_tlast;
  logic [15:0]  m_spec_tuser;
  logic         m_spec_tready = 1'b0;

  always #0.4545 core_clk = !core_clk;
  always #0.6665 fabric_clk = !fabric_clk;

  mse dut (.*);

  // CHECKS
  // Core-side outputs are sampled at each falling core_clk edge and fabric-side outputs at each falling
  // fabric_clk edge, once both resets have been held for their minimum length.
  logic watching = 1'b0;
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   unknown_tready = 0;
  int   unknown_tvalid = 0;
  int   unknown_tlast = 0;
  int   unknown_tuser = 0;
  int   unknown_scan_core = 0;
  int   unknown_scan_fabric = 0;
  int   status_beats = 0;
  string missing = "";
  int   waited = 0;  // core cycles spent offering beats, bounded to end a hung run

  always @(negedge core_clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown(s_csi_tready)) begin
        if (unknown_tready == 0) $display("unknown s_csi_tready at %0.3f ns", $realtime);
        unknown_tready++;
      end
      if ($isunknown(scan_out[14:0])) begin
        if (unknown_scan_core == 0) $display("unknown scan_out[14:0] %b at %0.3f ns", scan_out[14:0], $realtime);
        unknown_scan_core++;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (watching) begin
      fabric_samples++;
      if ($isunknown(m_spec_tvalid)) begin
        if (unknown_tvalid == 0) $display("unknown m_spec_tvalid at %0.3f ns", $realtime);
        unknown_tvalid++;
      end
      if ($isunknown(m_spec_tlast)) begin
        if (unknown_tlast == 0) $display("unknown m_spec_tlast at %0.3f ns", $realtime);
        unknown_tlast++;
      end
      if ($isunknown(m_spec_tuser)) begin
        if (unknown_tuser == 0) $display("unknown m_spec_tuser %b at %0.3f ns", m_spec_tuser, $realtime);
        unknown_tuser++;
      end
      if ($isunknown(scan_out[15])) begin
        if (unknown_scan_fabric == 0) $display("unknown scan_out[15] at %0.3f ns", $realtime);
        unknown_scan_fabric++;
      end
      if (m_spec_tvalid === 1'b1 && m_spec_tready && m_spec_tuser[15] === 1'b1) begin
        status_beats++;
      end
    end
  end

  // STIMULUS
  task automatic send(input logic [127:0] data, input logic last, input logic user);
    s_csi_tdata <= data;
    s_csi_tlast <= last;
    s_csi_tuser <= user;
    s_csi_tvalid <= 1'b1;
    do begin
      @(posedge core_clk);
      waited++;
    end while (s_csi_tready !== 1'b1 && waited < 4000);
    s_csi_tvalid <= 1'b0;
  endtask

  task automatic packet(input int tones);
    for (int t = 0; t < tones; t++) begin
      send({4'd0, 12'(t), 16'h0000, {4{12'(t + 1), 12'(100 - t)}}}, t == tones - 1, 1'b0);
    end
  endtask

  // SINK HELD BACK
  // The sink is not ready through the resets and for 40 fabric cycles after them, so that a valid register
  // without a reset can't clear itself through a completed beat and hide its unknown state.
  initial begin
    wait (fabric_rst_n === 1'b1);
    repeat (40) @(posedge fabric_clk);
    m_spec_tready = 1'b1;
  end

  initial begin
    // RESETS AT MINIMUM LENGTH
    fork
      begin
        repeat (8) @(posedge core_clk);
      end
      begin
        repeat (8) @(posedge fabric_clk);
      end
    join
    watching = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // TRAFFIC
    repeat (20) @(posedge core_clk);
    send(128'h5A04_4010, 1'b1, 1'b1);
    for (int p = 0; p < 3; p++) begin
      packet(64);
      repeat (50) @(posedge core_clk);
    end
    repeat (1500) @(posedge core_clk);

    // VERDICT
    $display("samples: %0d core_clk, %0d fabric_clk, %0d core cycles offering beats", core_samples,
             fabric_samples, waited);
    $display("%-4s s_csi_tready     %0d unknown samples", unknown_tready ? "MISS" : "PASS", unknown_tready);
    $display("%-4s m_spec_tvalid    %0d unknown samples", unknown_tvalid ? "MISS" : "PASS", unknown_tvalid);
    $display("%-4s m_spec_tlast     %0d unknown samples", unknown_tlast ? "MISS" : "PASS", unknown_tlast);
    $display("%-4s m_spec_tuser     %0d unknown samples", unknown_tuser ? "MISS" : "PASS", unknown_tuser);
    $display("%-4s scan_out[14:0]   %0d unknown samples", unknown_scan_core ? "MISS" : "PASS", unknown_scan_core);
    $display("%-4s scan_out[15]     %0d unknown samples", unknown_scan_fabric ? "MISS" : "PASS", unknown_scan_fabric);
    $display("%-4s status beat      %0d seen for one configuration beat", status_beats == 1 ? "PASS" : "MISS",
             status_beats);
    if (unknown_tready + unknown_tvalid + unknown_tlast + unknown_tuser + unknown_scan_core + unknown_scan_fabric == 0
        && status_beats == 1) begin
      $display("FOUR STATE: all control outputs known");
    end else begin
      if (unknown_tready) missing = {missing, $sformatf("s_csi_tready unknown in %0d core samples, ", unknown_tready)};
      if (unknown_tvalid) missing = {missing, $sformatf("m_spec_tvalid unknown in %0d fabric samples, ", unknown_tvalid)};
      if (unknown_tlast) missing = {missing, $sformatf("m_spec_tlast unknown in %0d fabric samples, ", unknown_tlast)};
      if (unknown_tuser) missing = {missing, $sformatf("m_spec_tuser unknown in %0d fabric samples, ", unknown_tuser)};
      if (unknown_scan_core) missing = {missing, $sformatf("scan_out[14:0] unknown in %0d samples, ", unknown_scan_core)};
      if (unknown_scan_fabric) missing = {missing, $sformatf("scan_out[15] unknown in %0d samples, ", unknown_scan_fabric)};
      $display("mse:four_state  %s%0d status beats for one configuration beat, RTL after both resets", missing,
               status_beats);
      $display("FOUR STATE: misses");
    end
    $finish;
  end

endmodule
