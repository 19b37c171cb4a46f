// Equal-key merge within a beat
module agg_conflict
  import agg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 in_valid,
  input  logic                                 in_last,
  input  logic [LANES-1:0]                     in_mask,
  input  logic [LANES-1:0][KEY_W-1:0]          in_key,
  input  logic [LANES-1:0][VALUE_W-1:0]        in_value,

  // second stage
  output logic [LANES-1:0]                     probe_valid,
  output logic [LANES-1:0][KEY_W-1:0]          probe_key,
  output logic [LANES-1:0][ROW_COUNT_W-1:0]    probe_count,
  output logic [LANES-1:0]                     drop,

  // third stage, with each sum still in carry-save form
  output logic                                 out_valid,
  output logic                                 out_last,
  output logic [LANES-1:0]                     out_leader,
  output logic [LANES-1:0][KEY_W-1:0]          out_key,
  output logic [LANES-1:0][ROW_COUNT_W-1:0]    out_count,
  output logic [LANES-1:0][ROW_SUM_W-1:0]      out_save,
  output logic [LANES-1:0][ROW_SUM_W-1:0]      out_carry
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int GROUPS = LANES / 2;

  function automatic logic [ROW_SUM_W-1:0] majority(input logic [ROW_SUM_W-1:0] a, input logic [ROW_SUM_W-1:0] b,
                                                    input logic [ROW_SUM_W-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // position of lane pair (low, high) in the comparison vector
  function automatic int pair(input int low, input int high);
    return low * LANES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0]                  equal;
  logic [LANES-1:0]                  leader;
  logic [LANES-1:0][ROW_COUNT_W-1:0] count;
  logic [GROUPS-1:0]                 joined;
  logic [GROUPS-1:0][ROW_SUM_W-1:0]  both_sum;

  logic                              stage_valid;
  logic                              stage_last;
  logic [LANES-1:0]                  stage_mask;
  logic [LANES-1:0][KEY_W-1:0]       stage_key;
  logic [PAIRS-1:0]                  stage_equal;
  logic [LANES-1:0]                  stage_leader;
  logic [LANES-1:0][ROW_COUNT_W-1:0] stage_count;
  logic [GROUPS-1:0]                 stage_joined;
  logic [GROUPS-1:0][ROW_SUM_W-1:0]  stage_both_sum;
  logic [GROUPS-1:0][VALUE_W-1:0]    stage_even_value;
  logic [GROUPS-1:0][VALUE_W-1:0]    stage_odd_value;
  logic [GROUPS-1:0][ROW_SUM_W-1:0]  lead_sum;

  logic [LANES-1:0][ROW_SUM_W-1:0]   save;
  logic [LANES-1:0][ROW_SUM_W-1:0]   carry;

  logic                              merge_valid;
  logic                              merge_last;
  logic [LANES-1:0]                  merge_leader;
  logic [LANES-1:0][KEY_W-1:0]       merge_key;
  logic [LANES-1:0][ROW_COUNT_W-1:0] merge_count;
  logic [LANES-1:0][ROW_SUM_W-1:0]   merge_save;
  logic [LANES-1:0][ROW_SUM_W-1:0]   merge_carry;

  // compare every pair of keys
  for (genvar low = 0; low < LANES; low++) begin : g_low
    for (genvar high = low + 1; high < LANES; high++) begin : g_high
      assign equal[pair(low, high)] = in_key[low] == in_key[high];
    end
  end

  // A lane leads when no lane below it holds the same key, and then counts its
  // key. Both are registered, so that the lane queue lookup starts from a flop.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_leader
    logic [LANES-1:0]       below;
    logic [LANES-1:0]       member;
    logic [ROW_COUNT_W-1:0] member_count;

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other < lane) begin : g_below
        assign below[other] = equal[pair(other, lane)] & in_mask[other];
        assign member[other] = 1'b0;
      end else if (other == lane) begin : g_self
        assign below[other] = 1'b0;
        assign member[other] = 1'b1;
      end else begin : g_above
        assign below[other] = 1'b0;
        assign member[other] = equal[pair(lane, other)] & in_mask[other];
      end
    end

    assign leader[lane] = in_mask[lane] & ~|below;

    always_comb begin
      member_count = '0;
      for (int other = 0; other < LANES; other++) begin
        member_count = member_count + ROW_COUNT_W'(member[other]);
      end
    end

    assign count[lane] = member_count;
  end

  // Add each group of two neighbouring lanes while the keys are compared, so that
  // each stage holds one carry-propagate add. The second stage selects the sum.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign joined[group] = equal[pair(2*group, 2*group+1)] & in_mask[2*group+1];
    assign both_sum[group] = ROW_SUM_W'(signed'(in_value[2*group])) + ROW_SUM_W'(signed'(in_value[2*group+1]));
  end

  // first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= in_last;
    stage_mask <= in_mask;
    stage_key <= in_key;
    stage_equal <= equal;
    stage_leader <= leader;
    stage_count <= count;
    stage_joined <= joined;
    stage_both_sum <= both_sum;
    for (int group = 0; group < GROUPS; group++) begin
      stage_even_value[group] <= in_value[2*group];
      stage_odd_value[group] <= in_value[2*group+1];
    end
  end

  // the even lane of a group carries its partner's value when both keys match
  for (genvar group = 0; group < GROUPS; group++) begin : g_lead
    assign lead_sum[group] = stage_joined[group] ? stage_both_sum[group] : ROW_SUM_W'(signed'(stage_even_value[group]));
  end

  // each leader adds its own group and one term from every group above it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int OWN = lane / 2;

    logic [GROUPS-1:0][ROW_SUM_W-1:0]   part_sum;
    logic [ROW_SUM_W-1:0]               first_save;
    logic [ROW_SUM_W-1:0]               first_carry;

    for (genvar group = 0; group < GROUPS; group++) begin : g_part
      if (group < OWN) begin : g_below
        assign part_sum[group] = '0;
      end else if (group == OWN) begin : g_own
        if (lane % 2 == 0) begin : g_even
          assign part_sum[group] = lead_sum[group];
        end else begin : g_odd
          assign part_sum[group] = ROW_SUM_W'(signed'(stage_odd_value[group]));
        end
      end else begin : g_above
        logic take_lead;
        logic take_odd;

        // the even lane carries its partner when both match, so take one or the other
        assign take_lead = stage_equal[pair(lane, 2*group)] & stage_mask[2*group];
        assign take_odd = ~take_lead & stage_equal[pair(lane, 2*group+1)] & stage_mask[2*group+1];
        assign part_sum[group] = ({ROW_SUM_W{take_lead}} & lead_sum[group])
                                 | ({ROW_SUM_W{take_odd}} & ROW_SUM_W'(signed'(stage_odd_value[group])));
      end
    end

    // reduce the four parts to two with carry-save adders
    assign first_save = part_sum[0] ^ part_sum[1] ^ part_sum[2];
    assign first_carry = majority(part_sum[0], part_sum[1], part_sum[2]) << 1;
    assign save[lane] = first_save ^ first_carry ^ part_sum[3];
    assign carry[lane] = majority(first_save, first_carry, part_sum[3]) << 1;
  end

  // second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_last <= stage_last;
    merge_leader <= stage_leader;
    merge_key <= stage_key;
    merge_count <= stage_count;
    merge_save <= save;
    merge_carry <= carry;
  end

  // second stage outputs, for the lane queue lookup and the queue space
  assign probe_valid = {LANES{stage_valid}} & stage_leader;
  assign probe_key = stage_key;
  assign probe_count = stage_count;
  assign drop = {LANES{stage_valid}} & stage_mask & ~stage_leader;

  // third stage, added in the lane queues
  assign out_valid = merge_valid;
  assign out_last = merge_last;
  assign out_leader = merge_leader;
  assign out_key = merge_key;
  assign out_count = merge_count;
  assign out_save = merge_save;
  assign out_carry = merge_carry;

endmodule
