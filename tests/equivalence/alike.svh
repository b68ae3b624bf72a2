// REGISTERS
// Every register of a module, outside its boxes. A proof assumes them equal in the first cycle, so that
// both copies start from one free state, and may assert them equal later on.

`define HISTORY_ALIKE(check, gold, gate) \
  check (gold.issued[0] == gate.issued[0]); \
  check (gold.issued[1] == gate.issued[1]); \
  check (gold.hist_valid == gate.hist_valid); \
  check (gold.issued_bank[0] == gate.issued_bank[0]); \
  check (gold.issued_bank[1] == gate.issued_bank[1]); \
  check (gold.hist_data == gate.hist_data); \
  check (gold.hist_sat == gate.hist_sat);

`define LANE_ALIKE(check, gold, gate) \
  check (gold.issued == gate.issued); \
  check (gold.skid_write_pointer == gate.skid_write_pointer); \
  check (gold.skid_read_pointer == gate.skid_read_pointer); \
  check (gold.skid_count == gate.skid_count); \
  check (gold.claimed == gate.claimed); \
  check (gold.in_room == gate.in_room); \
  check (gold.stream_open == gate.stream_open); \
  check (gold.flag_run == gate.flag_run); \
  check (gold.descriptor_write_pointer == gate.descriptor_write_pointer); \
  check (gold.descriptor_read_pointer == gate.descriptor_read_pointer); \
  check (gold.descriptor_count == gate.descriptor_count); \
  for (int d = 0; d < 4; d++) begin \
    check (gold.descriptor[d] == gate.descriptor[d]); \
  end \
  check (gold.g_skid[0].index == gate.g_skid[0].index); \
  check (gold.g_skid[0].value_i == gate.g_skid[0].value_i); \
  check (gold.g_skid[0].value_q == gate.g_skid[0].value_q); \
  check (gold.g_skid[1].index == gate.g_skid[1].index); \
  check (gold.g_skid[1].value_i == gate.g_skid[1].value_i); \
  check (gold.g_skid[1].value_q == gate.g_skid[1].value_q); \
  check (gold.g_skid[2].index == gate.g_skid[2].index); \
  check (gold.g_skid[2].value_i == gate.g_skid[2].value_i); \
  check (gold.g_skid[2].value_q == gate.g_skid[2].value_q); \
  check (gold.g_skid[3].index == gate.g_skid[3].index); \
  check (gold.g_skid[3].value_i == gate.g_skid[3].value_i); \
  check (gold.g_skid[3].value_q == gate.g_skid[3].value_q); \
  check (gold.g_skid[4].index == gate.g_skid[4].index); \
  check (gold.g_skid[4].value_i == gate.g_skid[4].value_i); \
  check (gold.g_skid[4].value_q == gate.g_skid[4].value_q); \
  check (gold.g_pack[0].value == gate.g_pack[0].value); \
  check (gold.g_pack[1].value == gate.g_pack[1].value); \
  check (gold.g_pack[2].value == gate.g_pack[2].value);

`define PACKER_ALIKE(check, gold, gate) \
  check (gold.word_valid == gate.word_valid); \
  check (gold.word_high == gate.word_high); \
  check (gold.word_addr == gate.word_addr); \
  check (gold.word_seq == gate.word_seq); \
  check (gold.word_count == gate.word_count); \
  check (gold.g_word[0].field_sat == gate.g_word[0].field_sat); \
  check (gold.g_word[1].field_sat == gate.g_word[1].field_sat); \
  for (int f = 0; f < 5; f++) begin \
    check (gold.g_word[0].field_data[f] == gate.g_word[0].field_data[f]); \
    check (gold.g_word[1].field_data[f] == gate.g_word[1].field_data[f]); \
  end

`define BANK_ALIKE(check, gold, gate) \
  check (gold.head_valid == gate.head_valid); \
  check (gold.tail_valid == gate.tail_valid); \
  check (gold.head_addr == gate.head_addr); \
  check (gold.head_data == gate.head_data); \
  check (gold.head_seq == gate.head_seq); \
  check (gold.head_count == gate.head_count); \
  check (gold.tail_addr == gate.tail_addr); \
  check (gold.tail_data == gate.tail_data); \
  check (gold.tail_seq == gate.tail_seq); \
  check (gold.tail_count == gate.tail_count); \
  check (gold.commit_seq == gate.commit_seq); \
  check (gold.commit_count == gate.commit_count); \
  check (gold.read_taken == gate.read_taken); \
  check (gold.taken_entry == gate.taken_entry); \
  check (gold.read_data == gate.read_data); \
  check (gold.read_sat == gate.read_sat);

`define BACKGROUND_ALIKE(check, gold, gate) \
  check (gold.wr_ptr == gate.wr_ptr); \
  check (gold.rd_ptr == gate.rd_ptr); \
  check (gold.count == gate.count); \
  for (int i = 0; i < 6; i++) begin \
    check (gold.queue[i] == gate.queue[i]); \
  end \
  check (gold.issue_pair == gate.issue_pair); \
  check (gold.source_q == gate.source_q); \
  check (gold.issued_q == gate.issued_q); \
  check (gold.entry_free == gate.entry_free); \
  check ({gold.older_active, gold.older_group, gold.older_desc, gold.newer_active, gold.newer_group, \
           gold.newer_desc} == \
          {gate.older_active, gate.older_group, gate.older_desc, gate.newer_active, gate.newer_group, \
           gate.newer_desc}); \
  check ({gold.iss_valid, gold.iss_token, gold.iss_pair, gold.iss_group, gold.iss_seq, gold.iss_slot, \
           gold.iss_closing, gold.iss_first, gold.iss_k, gold.iss_sat, gold.iss_x_re, gold.iss_x_im} == \
          {gate.iss_valid, gate.iss_token, gate.iss_pair, gate.iss_group, gate.iss_seq, gate.iss_slot, \
           gate.iss_closing, gate.iss_first, gate.iss_k, gate.iss_sat, gate.iss_x_re, gate.iss_x_im}); \
  check ({gold.st1_valid, gold.st1_token, gold.st1_pair, gold.st1_group, gold.st1_seq, gold.st1_slot, \
           gold.st1_closing, gold.st1_first, gold.st1_k, gold.st1_sat, gold.st1_x_re, gold.st1_x_im} == \
          {gate.st1_valid, gate.st1_token, gate.st1_pair, gate.st1_group, gate.st1_seq, gate.st1_slot, \
           gate.st1_closing, gate.st1_first, gate.st1_k, gate.st1_sat, gate.st1_x_re, gate.st1_x_im}); \
  check ({gold.st2_valid, gold.st2_token, gold.st2_pair, gold.st2_group, gold.st2_seq, gold.st2_slot, \
           gold.st2_closing, gold.st2_first, gold.st2_k, gold.st2_sat, gold.st2_x_re, gold.st2_x_im} == \
          {gate.st2_valid, gate.st2_token, gate.st2_pair, gate.st2_group, gate.st2_seq, gate.st2_slot, \
           gate.st2_closing, gate.st2_first, gate.st2_k, gate.st2_sat, gate.st2_x_re, gate.st2_x_im}); \
  check ({gold.st3_valid, gold.st3_token, gold.st3_pair, gold.st3_group, gold.st3_seq, gold.st3_slot, \
           gold.st3_closing, gold.st3_k, gold.st3_sat, gold.st3_old_re, gold.st3_old_im, gold.st3_d_re, \
           gold.st3_d_im} == \
          {gate.st3_valid, gate.st3_token, gate.st3_pair, gate.st3_group, gate.st3_seq, gate.st3_slot, \
           gate.st3_closing, gate.st3_k, gate.st3_sat, gate.st3_old_re, gate.st3_old_im, gate.st3_d_re, \
           gate.st3_d_im}); \
  check ({gold.st4_valid, gold.st4_token, gold.st4_pair, gold.st4_group, gold.st4_low_re, gold.st4_low_im, \
           gold.st4_carry_re, gold.st4_carry_im, gold.st4_old_re, gold.st4_old_im, gold.st4_step_re, \
           gold.st4_step_im} == \
          {gate.st4_valid, gate.st4_token, gate.st4_pair, gate.st4_group, gate.st4_low_re, gate.st4_low_im, \
           gate.st4_carry_re, gate.st4_carry_im, gate.st4_old_re, gate.st4_old_im, gate.st4_step_re, \
           gate.st4_step_im}); \
  check ({gold.ent_seq, gold.ent_slot, gold.ent_closing, gold.ent_data, gold.ent_sat, gold.sat_count} == \
          {gate.ent_seq, gate.ent_slot, gate.ent_closing, gate.ent_data, gate.ent_sat, gate.sat_count}); \
  check ({gold.u_avg_ram.ce_q, gold.u_avg_ram.we_q, gold.u_avg_ram.addr_q, gold.u_avg_ram.wd_q, \
           gold.u_avg_ram.read_q, gold.u_avg_ram.rd_data} == \
          {gate.u_avg_ram.ce_q, gate.u_avg_ram.we_q, gate.u_avg_ram.addr_q, gate.u_avg_ram.wd_q, \
           gate.u_avg_ram.read_q, gate.u_avg_ram.rd_data});

`define SCHEDULER_ALIKE(check, gold, gate) \
  check ({gold.head, gold.tail, gold.count, gold.newest_unconfirmed, gold.hops_pending, gold.oldest_seq} == \
          {gate.head, gate.tail, gate.count, gate.newest_unconfirmed, gate.hops_pending, gate.oldest_seq}); \
  for (int i = 0; i < 8; i++) begin \
    check ({gold.queue_seq[i], gold.queue_slot[i], gold.queue_number[i]} == \
            {gate.queue_seq[i], gate.queue_slot[i], gate.queue_number[i]}); \
  end \
  check ({gold.state, gold.flush_wait, gold.lane_flush, gold.pass_seq, gold.pass_slot, gold.pass_hop, \
           gold.pass_base, gold.pass_slot7, gold.pass_threshold} == \
          {gate.state, gate.flush_wait, gate.lane_flush, gate.pass_seq, gate.pass_slot, gate.pass_hop, \
           gate.pass_base, gate.pass_slot7, gate.pass_threshold}); \
  check ({gold.gen_active, gold.gen_index, gold.gen_step, gold.c1_valid, gold.c1_last, gold.c1_index, \
           gold.c1_packet, gold.c1_slot7, gold.c0_valid, gold.c0_last, gold.c0_index, gold.c0_packet, \
           gold.rd_en, gold.flight} == \
          {gate.gen_active, gate.gen_index, gate.gen_step, gate.c1_valid, gate.c1_last, gate.c1_index, \
           gate.c1_packet, gate.c1_slot7, gate.c0_valid, gate.c0_last, gate.c0_index, gate.c0_packet, \
           gate.rd_en, gate.flight}); \
  for (int d = 0; d < 4; d++) begin \
    check ({gold.side_index[d], gold.side_hop[d], gold.g_lane[0].side_stream[d], gold.g_lane[1].side_stream[d]} == \
            {gate.side_index[d], gate.side_hop[d], gate.g_lane[0].side_stream[d], gate.g_lane[1].side_stream[d]}); \
  end \
  `SCHEDULER_LANE_ALIKE(check, gold.g_lane[0], gate.g_lane[0]) \
  `SCHEDULER_LANE_ALIKE(check, gold.g_lane[1], gate.g_lane[1])

`define SCHEDULER_LANE_ALIKE(check, gold, gate) \
  check ({gold.group, gold.pair, gold.word, gold.entry, gold.c1_bank, gold.c1_word, gold.c1_entry, \
           gold.c1_local, gold.c1_stream, gold.c0_bank, gold.c0_addr, gold.c0_entry, gold.c0_local, \
           gold.c0_stream, gold.read_bank, gold.read_addr, gold.read_entry} == \
          {gate.group, gate.pair, gate.word, gate.entry, gate.c1_bank, gate.c1_word, gate.c1_entry, \
           gate.c1_local, gate.c1_stream, gate.c0_bank, gate.c0_addr, gate.c0_entry, gate.c0_local, \
           gate.c0_stream, gate.read_bank, gate.read_addr, gate.read_entry});

// BOXES
// Each boxed instance of the two copies is tied to its twin by box_pins_alike.

`define HISTORY_BOXES_ALIKE(name, gold, gate) \
  for (genvar pair = 0; pair < 3; pair++) begin : name``_packer \
    box_pins_alike #( \
      .IN_BITS  (1), \
      .OUT_BITS (156) \
    ) u_pins ( \
      .gold_in  (1'b0), \
      .gate_in  (1'b0), \
      .gold_out ({gold.word_valid[pair], gold.word_high[pair], gold.word_addr[pair], gold.word_data[pair], \
                  gold.word_seq[pair], gold.word_count[pair]}), \
      .gate_out ({gate.word_valid[pair], gate.word_high[pair], gate.word_addr[pair], gate.word_data[pair], \
                  gate.word_seq[pair], gate.word_count[pair]}) \
    ); \
  end \
  for (genvar bank = 0; bank < 6; bank++) begin : name``_bank \
    box_pins_alike #( \
      .IN_BITS  (156 + 2 + 6 + 16 + 6), \
      .OUT_BITS (24 + 1 + 1 + 16 + 12) \
    ) u_pins ( \
      .gold_in  ({gold.word_valid[bank / 2], gold.word_high[bank / 2], gold.word_addr[bank / 2], \
                  gold.word_data[bank / 2], gold.word_seq[bank / 2], gold.word_count[bank / 2], \
                  gold.rd_en, gold.rd_bank, gold.rd_addr, gold.rd_entry}), \
      .gate_in  ({gate.word_valid[bank / 2], gate.word_high[bank / 2], gate.word_addr[bank / 2], \
                  gate.word_data[bank / 2], gate.word_seq[bank / 2], gate.word_count[bank / 2], \
                  gate.rd_en, gate.rd_bank, gate.rd_addr, gate.rd_entry}), \
      .gold_out ({gold.bank_data[bank], gold.bank_sat[bank], gold.bank_full[bank], gold.commit_seq[bank], \
                  gold.commit_count[bank]}), \
      .gate_out ({gate.bank_data[bank], gate.bank_sat[bank], gate.bank_full[bank], gate.commit_seq[bank], \
                  gate.commit_count[bank]}) \
    ); \
  end

`define LANE_BOXES_ALIKE(name, gold, gate) \
  box_pins_alike #( \
    .IN_BITS  (32), \
    .OUT_BITS (38) \
  ) name``_window ( \
    .gold_in  ({gold.advance, gold.flush, gold.window_in_valid, gold.window_in_position, gold.window_in_i, \
                gold.window_in_q}), \
    .gate_in  ({gate.advance, gate.flush, gate.window_in_valid, gate.window_in_position, gate.window_in_i, \
                gate.window_in_q}), \
    .gold_out ({gold.windowed_valid, gold.windowed_position, gold.windowed_i, gold.windowed_q}), \
    .gate_out ({gate.windowed_valid, gate.windowed_position, gate.windowed_i, gate.windowed_q}) \
  ); \
  box_pins_alike #( \
    .IN_BITS  (40), \
    .OUT_BITS (48) \
  ) name``_stage0 ( \
    .gold_in  ({gold.advance, gold.flush, gold.windowed_valid, gold.windowed_position, gold.windowed_i, \
                gold.windowed_q}), \
    .gate_in  ({gate.advance, gate.flush, gate.windowed_valid, gate.windowed_position, gate.windowed_i, \
                gate.windowed_q}), \
    .gold_out ({gold.stage_valid[0], gold.stage_position[0], gold.stage_i[0], gold.stage_q[0]}), \
    .gate_out ({gate.stage_valid[0], gate.stage_position[0], gate.stage_i[0], gate.stage_q[0]}) \
  ); \
  box_pins_alike #( \
    .IN_BITS  (50), \
    .OUT_BITS (48) \
  ) name``_stage1 ( \
    .gold_in  ({gold.advance, gold.flush, gold.stage_valid[0], gold.stage_position[0], gold.stage_i[0], \
                gold.stage_q[0]}), \
    .gate_in  ({gate.advance, gate.flush, gate.stage_valid[0], gate.stage_position[0], gate.stage_i[0], \
                gate.stage_q[0]}), \
    .gold_out ({gold.stage_valid[1], gold.stage_position[1], gold.stage_i[1], gold.stage_q[1]}), \
    .gate_out ({gate.stage_valid[1], gate.stage_position[1], gate.stage_i[1], gate.stage_q[1]}) \
  ); \
  for (genvar stage = 2; stage < 5; stage++) begin : name``_stage \
    box_pins_alike #( \
      .IN_BITS  (50), \
      .OUT_BITS (48) \
    ) u_twiddle_pins ( \
      .gold_in  ({gold.advance, gold.flush, gold.stage_valid[stage - 1], gold.stage_position[stage - 1], \
                  gold.stage_i[stage - 1], gold.stage_q[stage - 1]}), \
      .gate_in  ({gate.advance, gate.flush, gate.stage_valid[stage - 1], gate.stage_position[stage - 1], \
                  gate.stage_i[stage - 1], gate.stage_q[stage - 1]}), \
      .gold_out ({gold.rotated_valid[stage], gold.rotated_position[stage], gold.rotated_i[stage], \
                  gold.rotated_q[stage]}), \
      .gate_out ({gate.rotated_valid[stage], gate.rotated_position[stage], gate.rotated_i[stage], \
                  gate.rotated_q[stage]}) \
    ); \
    box_pins_alike #( \
      .IN_BITS  (50), \
      .OUT_BITS (48) \
    ) u_stage_pins ( \
      .gold_in  ({gold.advance, gold.flush, gold.rotated_valid[stage], gold.rotated_position[stage], \
                  gold.rotated_i[stage], gold.rotated_q[stage]}), \
      .gate_in  ({gate.advance, gate.flush, gate.rotated_valid[stage], gate.rotated_position[stage], \
                  gate.rotated_i[stage], gate.rotated_q[stage]}), \
      .gold_out ({gold.stage_valid[stage], gold.stage_position[stage], gold.stage_i[stage], \
                  gold.stage_q[stage]}), \
      .gate_out ({gate.stage_valid[stage], gate.stage_position[stage], gate.stage_i[stage], \
                  gate.stage_q[stage]}) \
    ); \
  end \
  box_pins_alike #( \
    .IN_BITS  (148), \
    .OUT_BITS (148) \
  ) name``_staging ( \
    .gold_in  ({gold.flush, gold.beat_write, gold.beat_data, gold.beat_user, gold.beat_last, gold.out_ready}), \
    .gate_in  ({gate.flush, gate.beat_write, gate.beat_data, gate.beat_user, gate.beat_last, gate.out_ready}), \
    .gold_out ({gold.advance, gold.staging_empty, gold.out_valid, gold.out_data, gold.out_user, \
                gold.out_last}), \
    .gate_out ({gate.advance, gate.staging_empty, gate.out_valid, gate.out_data, gate.out_user, \
                gate.out_last}) \
  );
