// Rorqual-AGG top level
module rorqual_agg
  import agg_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // input stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int BEAT_W = 512 + LANES + 1;

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic reg_rst_n;
  logic core_seen_n;
  logic slice_rst_n;

  // input stage
  logic                          ready;
  logic                          accept;
  logic                          refuse_next;
  logic                          head_valid;
  logic [BEAT_W-1:0]             head;
  logic [511:0]                  head_data;
  logic [LANES-1:0]              head_mask;
  logic                          head_last;
  logic                          head_ready;
  logic                          advance;
  logic [LANES-1:0][KEY_W-1:0]   head_key;
  logic [LANES-1:0][VALUE_W-1:0] head_value;

  // hash and merge stages
  logic [LANES-1:0][INDEX_W-1:0]     lane_index;
  logic [LANES-1:0]                  probe_valid;
  logic [LANES-1:0][KEY_W-1:0]       probe_key;
  logic [LANES-1:0][ROW_COUNT_W-1:0] probe_count;
  logic [LANES-1:0]                  merged_drop;
  logic                              merged_valid;
  logic                              merged_last;
  logic [LANES-1:0]                  merged_leader;
  logic [LANES-1:0][KEY_W-1:0]       merged_key;
  logic [LANES-1:0][ROW_COUNT_W-1:0] merged_count;
  logic [LANES-1:0][ROW_SUM_W-1:0]   merged_save;
  logic [LANES-1:0][ROW_SUM_W-1:0]   merged_carry;
  logic [LANES-1:0]                  taken_mask;
  logic [3:0]                        taken_rows;

  // crossbar
  logic [LANES-1:0]                   lane_room;
  logic [SLICES-1:0]                  row_valid;
  logic [SLICES-1:0]                  row_last;
  logic [SLICES-1:0][KEY_W-1:0]       row_key;
  logic [SLICES-1:0][ROW_COUNT_W-1:0] row_count;
  logic [SLICES-1:0][ROW_SUM_W-1:0]   row_sum;
  logic [SLICES-1:0][SLOT_W-1:0]      row_slot;
  logic [SLICES-1:0]                  row_credit;
  logic                               clear_done;
  logic                               clear_seen;

  // gather and output stage
  logic [SLICES-1:0]              out_valid;
  logic [SLICES-1:0]              out_done;
  logic [SLICES-1:0]              out_spill;
  logic [SLICES-1:0][ENTRY_W-1:0] out_record;
  logic [SLICES-1:0]              out_credit;
  logic                           stage_write;
  logic [SLICES-1:0]              stage_first;
  logic [SLICES-1:0]              stage_second;
  logic [SLICES-1:0][ENTRY_W-1:0] offer_record;
  logic [1:0]                     stage_keep;
  logic [1:0]                     stage_spill;
  logic                           stage_last;
  logic                           stage_full;
  logic                           stage_empty;
  logic                           stage_valid;
  logic [1:0]                     groups_taken;
  logic                           batch_done;

  // batch state
  logic batch;
  logic closing;
  logic closing_next;

  // registers
  logic                           reg_ack_q;
  logic                           access;
  logic                           access_write;
  logic [7:0]                     access_address;
  logic [31:0]                    access_wdata;
  logic [31:0]                    access_rdata;
  logic [31:0]                    active_seed;
  logic [LIMIT_W-1:0]             active_limit;
  logic [SLICES-1:0][EVENT_W-1:0] evt_insert;
  logic [SLICES-1:0][EVENT_W-1:0] evt_merge;
  logic [SLICES-1:0][EVENT_W-1:0] evt_retry;
  logic [SLICES-1:0][EVENT_W-1:0] evt_spill;
  logic [SLICES-1:0][EVENT_W-1:0] spill_events;
  logic [5:0]                     insert_total;
  logic [5:0]                     merge_total;
  logic [5:0]                     retry_total;
  logic [5:0]                     spill_total;

  // reset synchronizers
  agg_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  // A synchronizer of its own gates the stream handshakes, away from the fanout
  // of the core reset. Its first two stages merge with those above.
  agg_reset_sync #(
    .EXTRA_STAGE (1'b1)
  ) u_port_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (port_rst_n)
  );

  agg_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .async_rst_n (rst_reg_n),
    .sync_rst_n  (reg_rst_n)
  );

  agg_reset_sync u_core_seen_sync (
    .clk         (clk_reg),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_seen_n)
  );

  // Slices take the reset one cycle later through their own register. It is
  // cleared with the core reset, so that the slices enter reset at once and
  // never leave it before the synchronizer releases it, whatever the
  // register held at power-up.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slice_rst_n <= 1'b0;
    end else begin
      slice_rst_n <= core_rst_n;
    end
  end

  // handshake outputs fall with the reset, before the next clock edge
  assign s_axis_tready = ready & port_rst_n;
  assign m_axis_tvalid = stage_valid & port_rst_n;
  assign reg_ack = reg_ack_q & reg_rst_n & core_seen_n;

  // input skid buffer
  agg_skid_buffer #(
    .WIDTH (BEAT_W)
  ) u_skid_buffer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (s_axis_tvalid),
    .in_data     ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .in_ready    (ready),
    .in_accept   (accept),
    .refuse_next (refuse_next),
    .out_valid   (head_valid),
    .out_data    (head),
    .out_ready   (head_ready)
  );

  assign head_data = head[511:0];
  assign head_mask = head[512 +: LANES];
  assign head_last = head[BEAT_W-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_key[lane] = head_data[64*lane +: KEY_W];
      head_value[lane] = head_data[64*lane+32 +: VALUE_W];
    end
  end

  // Count the rows of each beat as the port takes it, so that ROWS also holds
  // the beats that wait in the skid buffer.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      taken_mask <= '0;
    end else begin
      taken_mask <= accept ? s_axis_tuser : '0;
    end
  end

  always_comb begin
    taken_rows = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_rows = taken_rows + 4'(taken_mask[lane]);
    end
  end

  // a beat moves on only when every lane it fills has queue space reserved
  assign head_ready = &(~head_mask | lane_room);
  assign advance = head_valid & head_ready;

  // batch state
  assign closing_next = (closing & ~batch_done) | (accept & s_axis_tlast);
  assign refuse_next = ~clear_done | closing_next;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      batch <= 1'b0;
      closing <= 1'b0;
    end else begin
      batch <= (batch & ~batch_done) | accept;
      closing <= closing_next;
    end
  end

  // hash units
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    agg_hash u_hash (
      .clk   (clk_core),
      .key   (head_key[lane]),
      .seed  (active_seed),
      .index (lane_index[lane])
    );
  end

  // equal-key merge
  agg_conflict u_conflict (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .in_valid    (advance),
    .in_last     (head_last),
    .in_mask     (head_mask),
    .in_key      (head_key),
    .in_value    (head_value),
    .probe_valid (probe_valid),
    .probe_key   (probe_key),
    .probe_count (probe_count),
    .drop        (merged_drop),
    .out_valid   (merged_valid),
    .out_last    (merged_last),
    .out_leader  (merged_leader),
    .out_key     (merged_key),
    .out_count   (merged_count),
    .out_save    (merged_save),
    .out_carry   (merged_carry)
  );

  // crossbar
  agg_crossbar u_crossbar (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lane_probe       (probe_valid),
    .lane_probe_key   (probe_key),
    .lane_probe_count (probe_count),
    .lane_write       ({LANES{merged_valid}} & merged_leader),
    .lane_key         (merged_key),
    .lane_count       (merged_count),
    .lane_save        (merged_save),
    .lane_carry       (merged_carry),
    .lane_index       (lane_index),
    .batch_end        (merged_valid & merged_last),
    .lane_spend       ({LANES{advance}} & head_mask),
    .lane_drop        (merged_drop),
    .lane_room        (lane_room),
    .row_valid        (row_valid),
    .row_last         (row_last),
    .row_key          (row_key),
    .row_count        (row_count),
    .row_sum          (row_sum),
    .row_slot         (row_slot),
    .row_credit       (row_credit),
    .clear_done       (clear_done)
  );

  // slices, west to east
  agg_slice u_slice_0 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[0]),
    .row_last        (row_last[0]),
    .row_key         (row_key[0]),
    .row_count       (row_count[0]),
    .row_sum         (row_sum[0]),
    .row_slot        (row_slot[0]),
    .row_credit      (row_credit[0]),
    .out_valid       (out_valid[0]),
    .out_done        (out_done[0]),
    .out_spill       (out_spill[0]),
    .out_record      (out_record[0]),
    .out_credit      (out_credit[0]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[0]),
    .evt_merge       (evt_merge[0]),
    .evt_retry       (evt_retry[0]),
    .evt_spill       (evt_spill[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  agg_slice u_slice_1 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[1]),
    .row_last        (row_last[1]),
    .row_key         (row_key[1]),
    .row_count       (row_count[1]),
    .row_sum         (row_sum[1]),
    .row_slot        (row_slot[1]),
    .row_credit      (row_credit[1]),
    .out_valid       (out_valid[1]),
    .out_done        (out_done[1]),
    .out_spill       (out_spill[1]),
    .out_record      (out_record[1]),
    .out_credit      (out_credit[1]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[1]),
    .evt_merge       (evt_merge[1]),
    .evt_retry       (evt_retry[1]),
    .evt_spill       (evt_spill[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  agg_slice u_slice_2 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[2]),
    .row_last        (row_last[2]),
    .row_key         (row_key[2]),
    .row_count       (row_count[2]),
    .row_sum         (row_sum[2]),
    .row_slot        (row_slot[2]),
    .row_credit      (row_credit[2]),
    .out_valid       (out_valid[2]),
    .out_done        (out_done[2]),
    .out_spill       (out_spill[2]),
    .out_record      (out_record[2]),
    .out_credit      (out_credit[2]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[2]),
    .evt_merge       (evt_merge[2]),
    .evt_retry       (evt_retry[2]),
    .evt_spill       (evt_spill[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  agg_slice u_slice_3 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[3]),
    .row_last        (row_last[3]),
    .row_key         (row_key[3]),
    .row_count       (row_count[3]),
    .row_sum         (row_sum[3]),
    .row_slot        (row_slot[3]),
    .row_credit      (row_credit[3]),
    .out_valid       (out_valid[3]),
    .out_done        (out_done[3]),
    .out_spill       (out_spill[3]),
    .out_record      (out_record[3]),
    .out_credit      (out_credit[3]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[3]),
    .evt_merge       (evt_merge[3]),
    .evt_retry       (evt_retry[3]),
    .evt_spill       (evt_spill[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  agg_slice u_slice_4 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[4]),
    .row_last        (row_last[4]),
    .row_key         (row_key[4]),
    .row_count       (row_count[4]),
    .row_sum         (row_sum[4]),
    .row_slot        (row_slot[4]),
    .row_credit      (row_credit[4]),
    .out_valid       (out_valid[4]),
    .out_done        (out_done[4]),
    .out_spill       (out_spill[4]),
    .out_record      (out_record[4]),
    .out_credit      (out_credit[4]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[4]),
    .evt_merge       (evt_merge[4]),
    .evt_retry       (evt_retry[4]),
    .evt_spill       (evt_spill[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  agg_slice u_slice_5 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[5]),
    .row_last        (row_last[5]),
    .row_key         (row_key[5]),
    .row_count       (row_count[5]),
    .row_sum         (row_sum[5]),
    .row_slot        (row_slot[5]),
    .row_credit      (row_credit[5]),
    .out_valid       (out_valid[5]),
    .out_done        (out_done[5]),
    .out_spill       (out_spill[5]),
    .out_record      (out_record[5]),
    .out_credit      (out_credit[5]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[5]),
    .evt_merge       (evt_merge[5]),
    .evt_retry       (evt_retry[5]),
    .evt_spill       (evt_spill[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  agg_slice u_slice_6 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[6]),
    .row_last        (row_last[6]),
    .row_key         (row_key[6]),
    .row_count       (row_count[6]),
    .row_sum         (row_sum[6]),
    .row_slot        (row_slot[6]),
    .row_credit      (row_credit[6]),
    .out_valid       (out_valid[6]),
    .out_done        (out_done[6]),
    .out_spill       (out_spill[6]),
    .out_record      (out_record[6]),
    .out_credit      (out_credit[6]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[6]),
    .evt_merge       (evt_merge[6]),
    .evt_retry       (evt_retry[6]),
    .evt_spill       (evt_spill[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  agg_slice u_slice_7 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n),
    .row_valid       (row_valid[7]),
    .row_last        (row_last[7]),
    .row_key         (row_key[7]),
    .row_count       (row_count[7]),
    .row_sum         (row_sum[7]),
    .row_slot        (row_slot[7]),
    .row_credit      (row_credit[7]),
    .out_valid       (out_valid[7]),
    .out_done        (out_done[7]),
    .out_spill       (out_spill[7]),
    .out_record      (out_record[7]),
    .out_credit      (out_credit[7]),
    .cfg_probe_limit (active_limit),
    .evt_insert      (evt_insert[7]),
    .evt_merge       (evt_merge[7]),
    .evt_retry       (evt_retry[7]),
    .evt_spill       (evt_spill[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // gather
  agg_gather u_gather (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .out_valid    (out_valid),
    .out_done     (out_done),
    .out_spill    (out_spill),
    .out_record   (out_record),
    .out_credit   (out_credit),
    .stage_full   (stage_full),
    .stage_empty  (stage_empty),
    .write        (stage_write),
    .write_first  (stage_first),
    .write_second (stage_second),
    .write_keep   (stage_keep),
    .write_spill  (stage_spill),
    .write_last   (stage_last),
    .offer_record (offer_record),
    .batch_done   (batch_done)
  );

  // output stage
  agg_output_stage u_output_stage (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write        (stage_write),
    .write_first  (stage_first),
    .write_second (stage_second),
    .write_keep   (stage_keep),
    .write_spill  (stage_spill),
    .write_last   (stage_last),
    .offer_record (offer_record),
    .full         (stage_full),
    .empty        (stage_empty),
    .out_valid    (stage_valid),
    .out_ready    (m_axis_tready),
    .out_data     (m_axis_tdata),
    .out_keep     (m_axis_tkeep),
    .out_user     (m_axis_tuser),
    .out_last     (m_axis_tlast),
    .groups_taken (groups_taken)
  );

  // event counts from the slices
  agg_event_sum u_insert_sum (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .events (evt_insert),
    .total  (insert_total)
  );

  agg_event_sum u_merge_sum (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .events (evt_merge),
    .total  (merge_total)
  );

  agg_event_sum u_retry_sum (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .events (evt_retry),
    .total  (retry_total)
  );

  // A slice sends at most one spilled row a cycle, so only bit 0 of its
  // spill count is taken. The upper bits are constant in the slice and have
  // no timing arcs in its abstract.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      spill_events[slice] = {2'b00, evt_spill[slice][0]};
    end
  end

  agg_event_sum u_spill_sum (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .events (spill_events),
    .total  (spill_total)
  );

  // a copy of the clear flag beside the register logic
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_done;
    end
  end

  // register port
  agg_reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .core_seen_n    (core_seen_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .ack            (reg_ack_q),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_ready     (clear_seen),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  agg_registers u_registers (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .clearing       (~clear_seen),
    .batch          (batch),
    .closing        (closing),
    .rows_add       (taken_rows),
    .insert_add     (insert_total),
    .merge_add      (merge_total),
    .retry_add      (retry_total),
    .spill_add      (spill_total),
    .groups_add     (groups_taken),
    .active_seed    (active_seed),
    .active_limit   (active_limit)
  );

endmodule
