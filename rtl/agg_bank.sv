// Table bank and write-back buffer
module agg_bank
  import agg_pkg::*;
#(
  parameter int ADDRESS_W = SLOT_W - 2
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_enable,

  // rows for this bank
  input  logic [RETRY_DEPTH-1:0]                waiting,
  input  logic [RETRY_DEPTH-1:0][ADDRESS_W-1:0] waiting_address,
  input  logic                                  new_valid,
  input  logic [ADDRESS_W-1:0]                  new_address,
  input  logic [RETRY_DEPTH-1:0]                new_entry,
  output logic [RETRY_DEPTH-1:0]                launched,

  // row data from the retry queue
  output logic [RETRY_DEPTH-1:0]                fetch_entry,
  input  logic [KEY_W-1:0]                      fetch_key,
  input  logic [ROW_COUNT_W-1:0]                fetch_count,
  input  logic [ROW_SUM_W-1:0]                  fetch_sum,
  input  logic                                  fetch_last,

  // merge outcome
  output logic [RETRY_DEPTH-1:0]                outcome_entry,
  output logic                                  outcome_insert,
  output logic                                  outcome_merge,
  output logic                                  outcome_retry,
  output logic                                  outcome_spill,

  // clear and drain
  input  logic                                  sweep,
  input  logic                                  sweep_enable,
  input  logic                                  sweep_write,
  input  logic [ADDRESS_W-1:0]                  sweep_address,
  output logic [ENTRY_W-1:0]                    read_data,
  output logic                                  buffer_empty
);

  // Each launched row that reads the SRAM may insert a new entry three
  // cycles later, so it reserves one at launch. A clean entry stays three
  // cycles after its write is chosen to cover rows that read the slot before
  // the write reached the SRAM. The SRAM reads or writes once a cycle, so
  // retained entries and reservations together number at most three, and the
  // buffer holds four entries for pending writes beside them.
  localparam int PENDING_ENTRIES = 4;
  localparam logic [1:0] RETAIN_CYCLES = 2'd3;
  localparam int WRITEBACK_DEPTH = PENDING_ENTRIES + int'(RETAIN_CYCLES);

  // write-back buffer
  logic [WRITEBACK_DEPTH-1:0] entry_valid;
  logic [WRITEBACK_DEPTH-1:0] entry_dirty;
  logic [1:0]                 entry_hold [WRITEBACK_DEPTH];
  logic [ADDRESS_W-1:0]       entry_address [WRITEBACK_DEPTH];
  logic [ENTRY_W-1:0]         entry_data [WRITEBACK_DEPTH];

  // arbitration
  logic [RETRY_DEPTH-1:0]     grant;
  logic                       any_waiting;
  logic                       candidate;
  logic [RETRY_DEPTH-1:0]     candidate_entry;
  logic [ADDRESS_W-1:0]       candidate_address;
  logic                       hit;
  logic [2:0]                 inflight;
  logic [3:0]                 reserved;
  logic                       room;
  logic                       ram_for_row;
  logic                       launch;
  logic                       read;
  logic                       write;
  logic [WRITEBACK_DEPTH-1:0] victim;
  logic [WRITEBACK_DEPTH-1:0] write_select;
  logic [ADDRESS_W-1:0]       victim_address;

  // SRAM port
  logic                       ram_enable;
  logic                       ram_write;
  logic [ADDRESS_W-1:0]       ram_address;
  logic [WRITEBACK_DEPTH-1:0] ram_select;
  logic [ENTRY_W-1:0]         ram_write_data;
  logic [ENTRY_W-1:0]         ram_read_data;
  logic                       read_taken;
  logic                       capture_clk;

  // row pipeline
  logic                       row1_valid;
  logic                       row1_hit;
  logic [RETRY_DEPTH-1:0]     row1_entry;
  logic [ADDRESS_W-1:0]       row1_address;
  logic                       row2_valid;
  logic                       row2_hit;
  logic [RETRY_DEPTH-1:0]     row2_entry;
  logic [ADDRESS_W-1:0]       row2_address;
  logic                       row3_valid;
  logic                       row3_hit;
  logic [RETRY_DEPTH-1:0]     row3_entry;
  logic [ADDRESS_W-1:0]       row3_address;
  logic [KEY_W-1:0]           row3_key;
  logic [ROW_COUNT_W-1:0]     row3_count;
  logic [ROW_SUM_W-1:0]       row3_sum;
  logic                       row3_last;
  logic [WRITEBACK_DEPTH-1:0] row3_forward;
  logic                       row3_use_ram;

  // forwarding and merge
  logic [WRITEBACK_DEPTH-1:0] forward_next;
  logic                       same_address;
  logic [COUNT_W+SUM_W-1:0]   current;
  logic [COUNT_W-1:0]         current_count;
  logic [SUM_W-1:0]           current_sum;
  logic [WRITEBACK_DEPTH-1:0] entry_key_match;
  logic [WRITEBACK_DEPTH-1:0] entry_high_ones;
  logic                       ram_key_match;
  logic                       ram_high_ones;
  logic                       ram_empty;
  logic                       high_ones;
  logic [ROW_COUNT_W:0]       low_count;
  logic                       empty;
  logic                       key_match;
  logic                       wrap;
  logic [COUNT_W-1:0]         merged_count;
  logic [SUM_W-1:0]           merged_sum;
  logic [ENTRY_W-1:0]         merged;
  logic                       merge_write;
  logic [WRITEBACK_DEPTH-1:0] allocate;
  logic [WRITEBACK_DEPTH-1:0] target;
  logic [WRITEBACK_DEPTH-1:0] write_entry;

  // pick a waiting row, else the new row
  assign any_waiting = |waiting;

  agg_round_robin #(
    .N (RETRY_DEPTH)
  ) u_row_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (waiting),
    .advance (launch & any_waiting),
    .grant   (grant)
  );

  always_comb begin
    candidate_address = new_address;
    if (any_waiting) begin
      candidate_address = '0;
      for (int i = 0; i < RETRY_DEPTH; i++) begin
        candidate_address = candidate_address | ({ADDRESS_W{grant[i]}} & waiting_address[i]);
      end
    end
  end

  assign candidate = any_waiting | new_valid;
  assign candidate_entry = any_waiting ? grant : new_entry;

  // find the slot among dirty entries
  always_comb begin
    hit = 1'b0;
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      hit = hit | (entry_dirty[j] & (entry_address[j] == candidate_address));
    end
  end

  // count entries held or reserved
  assign inflight = {row3_valid & ~row3_hit, row2_valid & ~row2_hit, row1_valid & ~row1_hit};

  always_comb begin
    reserved = '0;
    for (int k = 0; k < 3; k++) begin
      reserved = reserved + 4'(inflight[k]);
    end
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      reserved = reserved + 4'(entry_valid[j]);
    end
  end

  assign room = reserved < 4'(WRITEBACK_DEPTH);

  // Give the SRAM cycle to the candidate whenever it has room, and write a
  // dirty entry otherwise. A candidate that finds its slot dirty reads
  // nothing, and keeping the hit out of the address and write choice
  // shortens the arbitration path.
  assign ram_for_row = candidate & room;
  assign launch = candidate & (hit | room);
  assign read = ram_for_row & ~hit;
  assign write = ~ram_for_row & (|entry_dirty);
  assign launched = {RETRY_DEPTH{launch}} & candidate_entry;

  agg_round_robin #(
    .N (WRITEBACK_DEPTH)
  ) u_write_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (entry_dirty),
    .advance (write),
    .grant   (victim)
  );

  assign write_select = {WRITEBACK_DEPTH{write}} & victim;

  always_comb begin
    victim_address = '0;
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      victim_address = victim_address | ({ADDRESS_W{victim[j]}} & entry_address[j]);
    end
  end

  // register the SRAM command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_select <= '0;
    end else begin
      ram_enable <= sweep ? sweep_enable : (read | write);
      ram_write <= sweep ? sweep_write : write;
      ram_select <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      ram_address <= sweep_address;
    end else if (ram_for_row) begin
      ram_address <= candidate_address;
    end else begin
      ram_address <= victim_address;
    end
  end

  // Write data comes from the chosen entry during the SRAM cycle, so a merge
  // into that entry on the choosing edge is written too. Clear and drain
  // select no entry and write zeros.
  always_comb begin
    ram_write_data = '0;
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      ram_write_data = ram_write_data | ({ENTRY_W{ram_select[j]}} & entry_data[j]);
    end
  end

  agg_sram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // capture read data only after a read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= ram_enable & ~ram_write;
    end
  end

  agg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= ram_read_data;
  end

  // move rows down the pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row1_valid <= 1'b0;
      row2_valid <= 1'b0;
      row3_valid <= 1'b0;
    end else begin
      row1_valid <= launch;
      row2_valid <= row1_valid;
      row3_valid <= row2_valid;
    end
  end

  always_ff @(posedge clk) begin
    row1_hit <= hit;
    row1_entry <= candidate_entry;
    row1_address <= candidate_address;
    row2_hit <= row1_hit;
    row2_entry <= row1_entry;
    row2_address <= row1_address;
    row3_hit <= row2_hit;
    row3_entry <= row2_entry;
    row3_address <= row2_address;
    row3_key <= fetch_key;
    row3_count <= fetch_count;
    row3_sum <= fetch_sum;
    row3_last <= fetch_last;
    row3_forward <= forward_next;
    row3_use_ram <= ~|forward_next;
  end

  assign fetch_entry = row2_entry;

  // Select the forwarding source one cycle ahead. An entry that is released
  // on this edge drops out, and the merge now in progress is seen through
  // its target entry.
  assign same_address = row3_address == row2_address;

  always_comb begin
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      forward_next[j] = entry_valid[j] & ~(~entry_dirty[j] & (entry_hold[j] == 2'd1)) & (entry_address[j] == row2_address);
      forward_next[j] = forward_next[j] | (write_entry[j] & same_address);
    end
  end

  // Compare the key and test the count of every source before the select,
  // so that only the adders follow the select in this loop. Buffer entries
  // are never empty.
  always_comb begin
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      entry_key_match[j] = entry_data[j][KEY_W-1:0] == row3_key;
      entry_high_ones[j] = &entry_data[j][KEY_W+ROW_COUNT_W +: COUNT_W-ROW_COUNT_W];
    end
  end

  assign ram_key_match = read_data[KEY_W-1:0] == row3_key;
  assign ram_high_ones = &read_data[KEY_W+ROW_COUNT_W +: COUNT_W-ROW_COUNT_W];
  assign ram_empty = read_data[KEY_W +: COUNT_W] == '0;

  assign key_match = (|(row3_forward & entry_key_match)) | (row3_use_ram & ram_key_match);
  assign high_ones = (|(row3_forward & entry_high_ones)) | (row3_use_ram & ram_high_ones);
  assign empty = row3_use_ram & ram_empty;

  // read the newest count and sum of the slot
  always_comb begin
    current = {(COUNT_W+SUM_W){row3_use_ram}} & read_data[ENTRY_W-1:KEY_W];
    for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
      current = current | ({(COUNT_W+SUM_W){row3_forward[j]}} & entry_data[j][ENTRY_W-1:KEY_W]);
    end
  end

  assign current_count = current[COUNT_W-1:0];
  assign current_sum = current[COUNT_W +: SUM_W];

  // detect a count that would wrap to zero
  assign low_count = {1'b0, current_count[ROW_COUNT_W-1:0]} + {1'b0, row3_count};
  assign wrap = high_ones & low_count[ROW_COUNT_W] & ~|low_count[ROW_COUNT_W-1:0];

  // An empty slot holds all zeros, so one adder serves inserts and merges.
  assign merged_count = current_count + COUNT_W'(row3_count);
  assign merged_sum = current_sum + {{(SUM_W-ROW_SUM_W){row3_sum[ROW_SUM_W-1]}}, row3_sum};
  assign merged = {merged_sum, merged_count, row3_key};

  // classify the probe
  assign merge_write = row3_valid & (empty | (key_match & ~wrap));
  assign outcome_entry = row3_entry;
  assign outcome_insert = row3_valid & empty;
  assign outcome_merge = row3_valid & ~empty & key_match & ~wrap;
  assign outcome_retry = row3_valid & ~empty & ~key_match & ~row3_last;
  assign outcome_spill = row3_valid & ~empty & ((~key_match & row3_last) | (key_match & wrap));

  // write into the matching entry, else into a free one
  assign allocate = ~entry_valid & (entry_valid + 1'b1);
  assign target = row3_forward | ({WRITEBACK_DEPTH{row3_use_ram}} & allocate);
  assign write_entry = {WRITEBACK_DEPTH{merge_write}} & target;

  for (genvar j = 0; j < WRITEBACK_DEPTH; j++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_W-1:0] data;
    logic [ADDRESS_W-1:0] address;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[j]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= merged;
      address <= row3_address;
    end

    assign entry_data[j] = data;
    assign entry_address[j] = address;
  end

  // track dirty and retained entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
        entry_hold[j] <= '0;
      end
    end else begin
      for (int j = 0; j < WRITEBACK_DEPTH; j++) begin
        if (write_entry[j]) begin
          entry_valid[j] <= 1'b1;
          entry_dirty[j] <= 1'b1;
        end else if (write_select[j]) begin
          entry_dirty[j] <= 1'b0;
          entry_hold[j] <= RETAIN_CYCLES;
        end else if (!entry_dirty[j] && entry_hold[j] != '0) begin
          entry_hold[j] <= entry_hold[j] - 1'b1;
          entry_valid[j] <= entry_hold[j] != 2'd1;
        end
      end
    end
  end

  assign buffer_empty = ~|entry_valid;

`ifndef SYNTHESIS
  // The checks start after the first reset: before it the registers hold
  // whatever they powered up with, and the reset register itself may read
  // high at the first edge. Simulation only.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // check the forwarding and buffer rules
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(merge_write && merged_count == '0));
      assert (!(row3_valid && row3_hit && row3_use_ram));
      assert (!(merge_write && row3_use_ram && allocate == '0));
      assert (!(sweep && (candidate || entry_dirty != '0)));
    end
  end
`endif

endmodule
