// Close queue and background average update, giving one history entry per stream.
module background (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               end_waiting,     // a packet end waits at the port for the older run

  input  logic               close_valid,
  input  logic               close_token,
  input  logic               close_run,
  input  logic [5:0]         close_group,
  input  logic [7:0]         close_seq,
  input  logic [5:0]         close_slot,
  input  logic               close_closing,
  input  logic               close_first,
  input  logic [3:0]         close_k,
  input  logic [2:0][60:0]   sum_re,
  input  logic [2:0][60:0]   sum_im,

  output logic               entry_free,      // a queue entry was released
  output logic               run_done,        // a zero run made its last close
  output logic               token_done,
  output logic [15:0]        sat_count,

  output logic               ent_valid,
  output logic [1:0]         ent_pair,
  output logic [5:0]         ent_group,
  output logic [23:0]        ent_data,
  output logic               ent_sat,
  output logic [7:0]         ent_seq,
  output logic [5:0]         ent_slot,
  output logic               ent_closing
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic        token;
    logic        run;
    logic [5:0]  group;
    logic [7:0]  seq;
    logic [5:0]  slot;
    logic        closing;
    logic        first;
    logic [3:0]  k;
    logic [2:0]  sat;
    logic [2:0][31:0] x_re;
    logic [2:0][31:0] x_im;
  } close_entry_t;

  // GROUP SUMS TO 32 BITS
  // The lanes start every group at 2^11, so round(S, 12) is bits [60:12].
  close_entry_t push_entry;

  assign push_entry.token   = close_token;
  assign push_entry.run     = close_run;
  assign push_entry.group   = close_group;
  assign push_entry.seq     = close_seq;
  assign push_entry.slot    = close_slot;
  assign push_entry.closing = close_closing;
  assign push_entry.first   = close_first;
  assign push_entry.k       = close_k;

  for (genvar p = 0; p < 3; p++) begin : g_reduce
    logic fits_re;
    logic fits_im;

    assign fits_re = (&sum_re[p][60:43]) || !(|sum_re[p][60:43]);
    assign fits_im = (&sum_im[p][60:43]) || !(|sum_im[p][60:43]);

    assign push_entry.x_re[p] = fits_re ? sum_re[p][43:12] : {sum_re[p][60], {31{!sum_re[p][60]}}};
    assign push_entry.x_im[p] = fits_im ? sum_im[p][43:12] : {sum_im[p][60], {31{!sum_im[p][60]}}};
    assign push_entry.sat[p]  = !fits_re || !fits_im;
  end

  // CLOSE QUEUE
  close_entry_t    queue [DEPTH];
  logic [DEPTH-1:0] queue_gclk;
  logic [2:0]      wr_ptr;
  logic [2:0]      rd_ptr;
  logic [2:0]      count;
  logic            pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (close_valid && wr_ptr == 3'(i)),
      .test_enable (test_enable),
      .gclk        (queue_gclk[i])
    );

    close_entry_t stored;

    always_ff @(posedge queue_gclk[i]) begin
      stored <= push_entry;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count  <= 3'd0;
    end else begin
      if (close_valid) begin
        wr_ptr <= (wr_ptr == 3'(DEPTH - 1)) ? 3'd0 : wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == 3'(DEPTH - 1)) ? 3'd0 : rd_ptr + 3'd1;
      end
      count <= count + 3'(close_valid) - 3'(pop);
    end
  end

  // STREAM ISSUE
  // A read is never issued in the cycle after another issue, which keeps entries two
  // cycles apart, nor while the write of an earlier stream takes the port. An entry
  // with a zero run leaves the queue after its own group, and its run counter makes
  // the zero closes of the later groups. The closes and the zero run of the next
  // packet go ahead of that run below its current group, since those streams have
  // already had their zero close, and wait at it. So at most two packets write the
  // history at a time, and each stream keeps packet order. A group is issued whole
  // (three pairs) from one source: the queue head, then the newer run, then the
  // older run. A token waits until both runs are done.
  typedef enum logic [1:0] {
    SRC_HEAD  = 2'd0,
    SRC_NEWER = 2'd1,
    SRC_OLDER = 2'd2
  } source_t;

  typedef struct packed {
    logic [7:0] seq;
    logic [5:0] slot;
    logic       closing;
    logic       first;
    logic [3:0] k;
  } run_desc_t;

  close_entry_t head;
  run_desc_t    head_desc;
  logic [1:0]   issue_pair;
  logic         issued_q;
  logic         write_now;
  logic         mid_group;
  // Kept in its two-bit code: re-encoded by synthesis, the register would have no
  // counterpart in the RTL for the register-by-register match of the netlist.
  (* fsm_encoding = "none" *)
  source_t      source_q;
  logic         head_ok;
  logic         newer_ok;
  logic         sel_head;
  logic         sel_newer;
  logic         sel_older;
  logic         from_token;
  logic         issue;
  logic         issue_read;
  logic         last_pair;
  logic         group_done;

  logic         older_active;
  logic [5:0]   older_group;
  run_desc_t    older_desc;
  logic         newer_active;
  logic [5:0]   newer_group;
  run_desc_t    newer_desc;

  logic [5:0]   issue_group;
  run_desc_t    issue_desc;
  logic         issue_zero;

  logic         st4_valid;
  logic         st4_token;

  assign head      = queue[rd_ptr];
  assign head_desc.seq     = head.seq;
  assign head_desc.slot    = head.slot;
  assign head_desc.closing = head.closing;
  assign head_desc.first   = head.first;
  assign head_desc.k       = head.k;
  assign write_now = st4_valid && !st4_token;
  assign mid_group = issue_pair != 2'd0;

  // With only the older run going, the head belongs to the packet right after it.
  // A packet without a zero run closes group 63, which cannot go past the run, so a
  // later packet's entry never reaches the head while the run lasts. While a packet
  // end waits at the port for the older run, the head waits too.
  always_comb begin
    if (count == 3'd0) begin
      head_ok = 1'b0;
    end else if (head.token || newer_active) begin
      head_ok = !older_active && !newer_active;
    end else begin
      head_ok = !older_active || (head.group < older_group && !end_waiting);
    end
  end

  // A waiting head entry, or a packet end that waits at the port until a run ends,
  // puts the older run first, so that it ends and the entry or the end can go on.
  assign newer_ok   = newer_active && newer_group < older_group && count == 3'd0 && !end_waiting;
  assign sel_head   = mid_group ? (source_q == SRC_HEAD) : head_ok;
  assign sel_newer  = mid_group ? (source_q == SRC_NEWER) : (!head_ok && newer_ok);
  assign sel_older  = mid_group ? (source_q == SRC_OLDER) : (!head_ok && !newer_ok && older_active);
  assign from_token = sel_head && head.token;
  assign issue      = (sel_head || sel_newer || sel_older) && !issued_q && (from_token || !write_now);
  assign issue_read = issue && !from_token;
  assign last_pair  = issue_pair == 2'd2;
  assign group_done = issue_read && last_pair;
  assign pop        = issue && sel_head && (head.token || last_pair);
  assign run_done   = group_done && sel_older && older_group == 6'd63;

  always_comb begin
    if (sel_older) begin
      issue_group = older_group;
      issue_desc  = older_desc;
      issue_zero  = 1'b1;
    end else if (sel_newer) begin
      issue_group = newer_group;
      issue_desc  = newer_desc;
      issue_zero  = 1'b1;
    end else begin
      issue_group = head.group;
      issue_desc  = head_desc;
      issue_zero  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pair   <= 2'd0;
      source_q     <= SRC_HEAD;
      older_active <= 1'b0;
      newer_active <= 1'b0;
      issued_q     <= 1'b0;
      entry_free   <= 1'b0;
    end else begin
      issued_q   <= issue;
      entry_free <= pop;
      if (issue_read) begin
        issue_pair <= last_pair ? 2'd0 : issue_pair + 2'd1;
        if (!mid_group) begin
          if (sel_newer) begin
            source_q <= SRC_NEWER;
          end else if (sel_older) begin
            source_q <= SRC_OLDER;
          end else begin
            source_q <= SRC_HEAD;
          end
        end
      end
      if (run_done) begin
        older_active <= newer_active;
        newer_active <= 1'b0;
      end
      if (group_done && sel_head && head.run) begin
        if (older_active) begin
          newer_active <= 1'b1;
        end else begin
          older_active <= 1'b1;
        end
      end
    end
  end

  // The newer run stays below the older one, so it never reaches group 63 first
  // and is only moved up when the older run ends.
  always_ff @(posedge clk) begin
    if (group_done && sel_older) begin
      older_group <= older_group + 6'd1;
      if (older_group == 6'd63) begin
        older_group <= newer_group;
        older_desc  <= newer_desc;
      end
    end
    if (group_done && sel_newer) begin
      newer_group <= newer_group + 6'd1;
    end
    if (group_done && sel_head && head.run) begin
      if (older_active) begin
        newer_group <= head.group + 6'd1;
        newer_desc  <= head_desc;
      end else begin
        older_group <= head.group + 6'd1;
        older_desc  <= head_desc;
      end
    end
  end

  // PIPELINE
  // iss: read request registered in avg_ram
  // st2: average word read back
  // st3: difference to the average
  // st4: history entry and the step of the average
  logic               pair_sat;
  logic [31:0]        pair_x_re;
  logic [31:0]        pair_x_im;

  always_comb begin
    unique case (issue_pair)
      2'd0: begin
        pair_sat  = head.sat[0];
        pair_x_re = head.x_re[0];
        pair_x_im = head.x_im[0];
      end
      2'd1: begin
        pair_sat  = head.sat[1];
        pair_x_re = head.x_re[1];
        pair_x_im = head.x_im[1];
      end
      default: begin
        pair_sat  = head.sat[2];
        pair_x_re = head.x_re[2];
        pair_x_im = head.x_im[2];
      end
    endcase
  end

  logic               iss_valid;
  logic               iss_token;
  logic [1:0]         iss_pair;
  logic [5:0]         iss_group;
  logic [7:0]         iss_seq;
  logic [5:0]         iss_slot;
  logic               iss_closing;
  logic               iss_first;
  logic [3:0]         iss_k;
  logic               iss_sat;
  logic signed [31:0] iss_x_re;
  logic signed [31:0] iss_x_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_token <= 1'b0;
    end else begin
      iss_valid <= issue;
      iss_token <= issue && from_token;
    end
  end

  always_ff @(posedge clk) begin
    iss_pair    <= issue_pair;
    iss_group   <= issue_group;
    iss_seq     <= issue_desc.seq;
    iss_slot    <= issue_desc.slot;
    iss_closing <= issue_desc.closing;
    iss_first   <= issue_desc.first;
    iss_k       <= issue_desc.k;
    iss_sat     <= issue_zero ? 1'b0 : pair_sat;
    iss_x_re    <= issue_zero ? 32'sd0 : pair_x_re;
    iss_x_im    <= issue_zero ? 32'sd0 : pair_x_im;
  end

  logic               st1_valid;
  logic               st1_token;
  logic [1:0]         st1_pair;
  logic [5:0]         st1_group;
  logic [7:0]         st1_seq;
  logic [5:0]         st1_slot;
  logic               st1_closing;
  logic               st1_first;
  logic [3:0]         st1_k;
  logic               st1_sat;
  logic signed [31:0] st1_x_re;
  logic signed [31:0] st1_x_im;

  logic               st2_valid;
  logic               st2_token;
  logic [1:0]         st2_pair;
  logic [5:0]         st2_group;
  logic [7:0]         st2_seq;
  logic [5:0]         st2_slot;
  logic               st2_closing;
  logic               st2_first;
  logic [3:0]         st2_k;
  logic               st2_sat;
  logic signed [31:0] st2_x_re;
  logic signed [31:0] st2_x_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
      st1_token <= 1'b0;
      st2_valid <= 1'b0;
      st2_token <= 1'b0;
    end else begin
      st1_valid <= iss_valid;
      st1_token <= iss_token;
      st2_valid <= st1_valid;
      st2_token <= st1_token;
    end
  end

  always_ff @(posedge clk) begin
    st1_pair    <= iss_pair;
    st1_group   <= iss_group;
    st1_seq     <= iss_seq;
    st1_slot    <= iss_slot;
    st1_closing <= iss_closing;
    st1_first   <= iss_first;
    st1_k       <= iss_k;
    st1_sat     <= iss_sat;
    st1_x_re    <= iss_x_re;
    st1_x_im    <= iss_x_im;
    st2_pair    <= st1_pair;
    st2_group   <= st1_group;
    st2_seq     <= st1_seq;
    st2_slot    <= st1_slot;
    st2_closing <= st1_closing;
    st2_first   <= st1_first;
    st2_k       <= st1_k;
    st2_sat     <= st1_sat;
    st2_x_re    <= st1_x_re;
    st2_x_im    <= st1_x_im;
  end

  // AVERAGE SRAM
  logic [63:0] average_word;
  logic [7:0]  write_addr;
  logic [63:0] write_word;

  avg_ram u_avg_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (issue_read),
    .wr_en   (write_now),
    .addr    (write_now ? write_addr : {issue_pair, issue_group}),
    .wr_data (write_word),
    .rd_data (average_word)
  );

  // DIFFERENCE
  // After a restart the average is loaded with X and the difference is zero.
  logic signed [31:0] old_re;
  logic signed [31:0] old_im;
  logic signed [32:0] diff_re;
  logic signed [32:0] diff_im;

  assign old_re  = st2_first ? st2_x_re : average_word[31:0];
  assign old_im  = st2_first ? st2_x_im : average_word[63:32];
  assign diff_re = 33'(st2_x_re) - 33'($signed(average_word[31:0]));
  assign diff_im = 33'(st2_x_im) - 33'($signed(average_word[63:32]));

  logic               st3_valid;
  logic               st3_token;
  logic [1:0]         st3_pair;
  logic [5:0]         st3_group;
  logic [7:0]         st3_seq;
  logic [5:0]         st3_slot;
  logic               st3_closing;
  logic [3:0]         st3_k;
  logic               st3_sat;
  logic signed [31:0] st3_old_re;
  logic signed [31:0] st3_old_im;
  logic signed [32:0] st3_d_re;
  logic signed [32:0] st3_d_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st3_valid <= 1'b0;
      st3_token <= 1'b0;
    end else begin
      st3_valid <= st2_valid;
      st3_token <= st2_token;
    end
  end

  always_ff @(posedge clk) begin
    st3_pair    <= st2_pair;
    st3_group   <= st2_group;
    st3_seq     <= st2_seq;
    st3_slot    <= st2_slot;
    st3_closing <= st2_closing;
    st3_k       <= st2_k;
    st3_sat     <= st2_sat;
    st3_old_re  <= old_re;
    st3_old_im  <= old_im;
    st3_d_re    <= st2_first ? 33'sd0 : diff_re;
    st3_d_im    <= st2_first ? 33'sd0 : diff_im;
  end

  // ENTRY AND AVERAGE STEP
  // round(d, n) is (d >>> n) plus bit n-1 of d. That bit is the carry into the low
  // half of the new average, which is added here. The high half is added on the way
  // to the SRAM with the carry out of the low half.
  logic signed [27:0] entry_re_wide;
  logic signed [27:0] entry_im_wide;
  logic               entry_re_fits;
  logic               entry_im_fits;
  logic [11:0]        entry_re;
  logic [11:0]        entry_im;
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic [16:0]        low_re;
  logic [16:0]        low_im;

  assign entry_re_wide = {st3_d_re[32], st3_d_re[32:6]} + 28'(st3_d_re[5]);
  assign entry_im_wide = {st3_d_im[32], st3_d_im[32:6]} + 28'(st3_d_im[5]);
  assign entry_re_fits = (&entry_re_wide[27:11]) || !(|entry_re_wide[27:11]);
  assign entry_im_fits = (&entry_im_wide[27:11]) || !(|entry_im_wide[27:11]);
  assign entry_re      = entry_re_fits ? entry_re_wide[11:0] : {entry_re_wide[27], {11{!entry_re_wide[27]}}};
  assign entry_im      = entry_im_fits ? entry_im_wide[11:0] : {entry_im_wide[27], {11{!entry_im_wide[27]}}};
  assign shifted_re    = st3_d_re >>> st3_k;
  assign shifted_im    = st3_d_im >>> st3_k;
  assign low_re        = {1'b0, st3_old_re[15:0]} + {1'b0, shifted_re[15:0]} + 17'(st3_d_re[6'(st3_k) - 6'd1]);
  assign low_im        = {1'b0, st3_old_im[15:0]} + {1'b0, shifted_im[15:0]} + 17'(st3_d_im[6'(st3_k) - 6'd1]);

  logic [1:0]         st4_pair;
  logic [5:0]         st4_group;
  logic [15:0]        st4_low_re;
  logic [15:0]        st4_low_im;
  logic               st4_carry_re;
  logic               st4_carry_im;
  logic [15:0]        st4_old_re;
  logic [15:0]        st4_old_im;
  logic [15:0]        st4_step_re;
  logic [15:0]        st4_step_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st4_valid <= 1'b0;
      st4_token <= 1'b0;
    end else begin
      st4_valid <= st3_valid;
      st4_token <= st3_token;
    end
  end

  always_ff @(posedge clk) begin
    st4_pair     <= st3_pair;
    st4_group    <= st3_group;
    st4_low_re   <= low_re[15:0];
    st4_low_im   <= low_im[15:0];
    st4_carry_re <= low_re[16];
    st4_carry_im <= low_im[16];
    st4_old_re   <= st3_old_re[31:16];
    st4_old_im   <= st3_old_im[31:16];
    st4_step_re  <= shifted_re[31:16];
    st4_step_im  <= shifted_im[31:16];
    ent_seq      <= st3_seq;
    ent_slot     <= st3_slot;
    ent_closing  <= st3_closing;
    ent_data     <= {entry_im, entry_re};
    ent_sat      <= st3_sat || !entry_re_fits || !entry_im_fits;
  end

  // AVERAGE WRITE BACK
  // The new average lies between the old one and X, so a 32-bit sum cannot wrap.
  assign write_addr = {st4_pair, st4_group};
  assign write_word = {st4_old_im + st4_step_im + 16'(st4_carry_im), st4_low_im,
                       st4_old_re + st4_step_re + 16'(st4_carry_re), st4_low_re};

  // OUTPUTS
  assign ent_valid  = st4_valid && !st4_token;
  assign ent_pair   = st4_pair;
  assign ent_group  = st4_group;
  assign token_done = st4_valid && st4_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_count <= 16'd0;
    end else if (ent_valid && ent_sat) begin
      sat_count <= sat_count + 16'd1;
    end
  end

endmodule
