// Crossbar lane queue
module agg_lane_queue
  import agg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // row in the second merge stage, looked up in the queue
  input  logic                   probe_valid,
  input  logic [KEY_W-1:0]       probe_key,
  input  logic [ROW_COUNT_W-1:0] probe_count,

  // the same row one cycle later, added into its match or written alone
  input  logic                   write_valid,
  input  logic [KEY_W-1:0]       write_key,
  input  logic [ROW_COUNT_W-1:0] write_count,
  input  logic [ROW_SUM_W-1:0]   write_save,
  input  logic [ROW_SUM_W-1:0]   write_carry,
  input  logic [INDEX_W-1:0]     write_index,
  output logic                   combined,

  // allocator, with the granted row read out in the next cycle
  input  logic [SLICES-1:0]      slice_ready,
  input  logic                   granted,
  output logic [SLICES-1:0]      request,
  output logic [KEY_W-1:0]       chosen_key,
  output logic [ROW_COUNT_W-1:0] chosen_count,
  output logic [ROW_SUM_W-1:0]   chosen_sum,
  output logic [SLOT_W-1:0]      chosen_slot,
  output logic                   empty
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;
  localparam int COUNT_CAP = 8;

  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0]                  entry_clk;
  logic [DEPTH-1:0][KEY_W-1:0]       entry_key;
  logic [DEPTH-1:0][ROW_COUNT_W-1:0] entry_count;
  logic [DEPTH-1:0][ROW_SUM_W-1:0]   entry_sum;
  logic [DEPTH-1:0][SLOT_W-1:0]      entry_slot;
  logic [DEPTH-1:0][SLICES-1:0]      entry_slice;

  logic [DEPTH-1:0]                  match;
  logic [DEPTH-1:0]                  lowest_match;
  logic                              forward;
  logic [DEPTH-1:0]                  lookup;
  logic [DEPTH-1:0]                  target;
  logic [DEPTH-1:0]                  adding;
  logic [ROW_COUNT_W-1:0]            match_count;
  logic [ROW_SUM_W-1:0]              match_sum;
  logic [ROW_COUNT_W-1:0]            added_count;
  logic [ROW_SUM_W-1:0]              added_sum;
  logic [ROW_COUNT_W-1:0]            own_count;
  logic [ROW_SUM_W-1:0]              own_sum;
  logic [ROW_COUNT_W-1:0]            joint_count;
  logic [ROW_SUM_W-1:0]              joint_sum;
  logic [ROW_COUNT_W-1:0]            new_count;
  logic [ROW_SUM_W-1:0]              new_sum;
  logic [SLICES-1:0]                 new_slice;
  logic [DEPTH-1:0]                  free;
  logic [DEPTH-1:0]                  write_entry;
  logic [DEPTH-1:0]                  allocate;
  logic [DEPTH-1:0][DEPTH-1:0]       older;

  logic [SLICES-1:0]                 slice_request;
  logic [SLICES-1:0]                 masked_request;
  logic [SLICES-1:0]                 slice_choice;
  logic [SLICES-1:0]                 after_last;
  logic [SLICES-1:0]                 granted_slice;
  logic                              granted_q;
  logic [SLICES-1:0][DEPTH-1:0]      slice_owner;
  logic [DEPTH-1:0]                  choice;
  logic [DEPTH-1:0]                  choice_q;
  logic [DEPTH-1:0]                  leaving;
  logic [DEPTH-1:0]                  requestable;

  // A granted entry is read in the cycle after its grant and only then freed, so
  // that the grant never waits for the read. Until then it asks for nothing and
  // takes no row.
  assign leaving = choice_q & {DEPTH{granted_q}};
  assign empty = ~|valid;

  // Look the row up one cycle before it is written, in the requestable entries and
  // in the entry that the row ahead is written into in this cycle. An entry that is
  // being read is kept from the lookup, and taking the requestable flop keeps the
  // grant of the last cycle off it. The entry that the lookup picks is kept from the
  // allocator while the row is added, and its count and sum are taken here so that
  // the add starts from a register.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [ROW_COUNT_W:0] total;

      total = (ROW_COUNT_W+1)'(entry_count[e]) + (ROW_COUNT_W+1)'(probe_count);
      match[e] = requestable[e] && entry_key[e] == probe_key && total <= (ROW_COUNT_W+1)'(COUNT_CAP);
    end
  end

  assign lowest_match = match & (~match + 1'b1);

  // A row of the same key as the row ahead is added into the entry that the row
  // ahead is written into, whether it takes a new entry or is added into its match,
  // so that rows of one key in a run combine up to the cap. That entry is never
  // requestable, so it is never also a match, and it is not read before the add.
  always_comb begin
    logic [ROW_COUNT_W:0] total;

    total = (ROW_COUNT_W+1)'(new_count) + (ROW_COUNT_W+1)'(probe_count);
    forward = write_valid && write_key == probe_key && total <= (ROW_COUNT_W+1)'(COUNT_CAP);
  end

  assign lookup = probe_valid ? (forward ? write_entry : lowest_match) : '0;

  always_comb begin
    match_count = '0;
    match_sum = '0;
    for (int e = 0; e < DEPTH; e++) begin
      match_count = match_count | ({ROW_COUNT_W{lowest_match[e]}} & entry_count[e]);
      match_sum = match_sum | ({ROW_SUM_W{lowest_match[e]}} & entry_sum[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    added_count <= forward ? new_count : match_count;
    added_sum <= forward ? new_sum : match_sum;
  end

  // An entry granted since the lookup is gone, and the row then takes its own entry.
  // A target is only set for a row that is written in this cycle, and its entry is
  // still valid, so only a grant in the cycle of the lookup can undo it.
  assign adding = target & ~leaving;
  assign combined = |adding;

  // Add the row alone and into its match at the same time, and let the late
  // outcome of the lookup pick one. A single adder behind that choice is too deep.
  assign own_count = write_count;
  assign own_sum = write_save + write_carry;
  assign joint_count = added_count + write_count;
  assign joint_sum = added_sum + write_save + write_carry;
  assign new_count = combined ? joint_count : own_count;
  assign new_sum = combined ? joint_sum : own_sum;
  assign new_slice = SLICES'(1) << write_index[INDEX_W-1:SLOT_W];

  // otherwise write into the lowest free entry
  assign free = ~valid & (valid + 1'b1);
  assign write_entry = combined ? adding : {DEPTH{write_valid}} & free;
  assign allocate = combined ? '0 : write_entry;

  // Age of the entries: older[e][j] is set while entry j was taken before entry e.
  // A row added into an entry leaves its age unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        older[e] <= allocate[e] ? ~(DEPTH'(1) << e) : older[e] & ~allocate;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [KEY_W-1:0]       key;
    logic [ROW_COUNT_W-1:0] count;
    logic [ROW_SUM_W-1:0]   sum;
    logic [SLOT_W-1:0]      slot;
    logic [SLICES-1:0]      slice;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    // keep the slice decoded, since it starts the allocator path
    always_ff @(posedge entry_clk[e]) begin
      key <= write_key;
      count <= new_count;
      sum <= new_sum;
      slot <= write_index[SLOT_W-1:0];
      slice <= new_slice;
    end

    assign entry_key[e] = key;
    assign entry_count[e] = count;
    assign entry_sum[e] = sum;
    assign entry_slot[e] = slot;
    assign entry_slice[e] = requestable[e] ? slice : '0;
  end

  // request only slices that hold a credit
  always_comb begin
    slice_request = '0;
    for (int e = 0; e < DEPTH; e++) begin
      slice_request = slice_request | entry_slice[e];
    end
    slice_request = slice_request & slice_ready;
  end

  // Pick one row for this input by round robin over the slices its rows ask for, so
  // that inputs whose last grants differ ask for different slices. The pointer moves
  // one cycle after the grant, which keeps its update off the allocator path.
  assign masked_request = slice_request & after_last;
  assign slice_choice = (|masked_request) ? masked_request & (~masked_request + 1'b1)
                                          : slice_request & (~slice_request + 1'b1);
  assign request = slice_choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      after_last <= '0;
    end else begin
      granted_q <= granted;
      if (granted_q) begin
        after_last <= ~((granted_slice << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_slice <= slice_choice;
  end

  // Find the oldest entry for every slice while the slice is picked, so that the
  // pick only selects one of them. Granting the oldest row lets the rows of a
  // crowded slice combine up to the cap before they leave.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [DEPTH-1:0] holder;

      for (int e = 0; e < DEPTH; e++) begin
        holder[e] = entry_slice[e][slice];
      end
      for (int e = 0; e < DEPTH; e++) begin
        slice_owner[slice][e] = holder[e] && !(|(older[e] & holder));
      end
    end
  end

  always_comb begin
    choice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      choice = choice | ({DEPTH{slice_choice[slice]}} & slice_owner[slice]);
    end
  end

  always_ff @(posedge clk) begin
    choice_q <= choice;
  end

  // read the granted row
  always_comb begin
    chosen_key = '0;
    chosen_count = '0;
    chosen_sum = '0;
    chosen_slot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      chosen_key = chosen_key | ({KEY_W{choice_q[e]}} & entry_key[e]);
      chosen_count = chosen_count | ({ROW_COUNT_W{choice_q[e]}} & entry_count[e]);
      chosen_sum = chosen_sum | ({ROW_SUM_W{choice_q[e]}} & entry_sum[e]);
      chosen_slot = chosen_slot | ({SLOT_W{choice_q[e]}} & entry_slot[e]);
    end
  end

  // Occupancy. The entries that may ask for a slice in the next cycle are worked
  // out here, which takes the masks off the start of the allocator path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      requestable <= '0;
    end else begin
      valid <= (valid & ~leaving) | write_entry;
      requestable <= ((valid & ~leaving) | write_entry) & ~lookup & ~(choice & {DEPTH{granted}});
    end
  end

endmodule
