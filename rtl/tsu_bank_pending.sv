// Pending map of zeroed tasks with a rotating drain.
// The 512 bits are kept as 64 groups of eight with a registered summary bit
// per group. The drain visits one group at a time: on entry it copies the
// group's bits, offers the first even and the first odd slot among them, and
// meanwhile searches the summary for the next group, so one slot can leave
// in every cycle.
module tsu_bank_pending (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       zero_set,
  input  logic [8:0] zero_slot,
  input  logic       bounce_set,
  input  logic [8:0] bounce_slot,
  input  logic       drain,
  input  logic       drain_odd,
  output logic       any,
  output logic       even_valid,
  output logic [8:0] even_slot,
  output logic       odd_valid,
  output logic [8:0] odd_slot
);

  logic [511:0] map;
  logic [511:0] map_next;
  logic [63:0]  summary;
  logic [63:0]  summary_next;
  logic [5:0]   group;
  logic [7:0]   group_bits;
  logic [5:0]   next_group;
  logic         next_group_valid;
  logic [5:0]   after_group;
  logic [5:0]   after_next;
  logic         loaded;

  logic [1:0]   even_position;
  logic [1:0]   odd_position;
  logic [2:0]   drain_bit;
  logic [7:0]   drain_onehot;
  logic [7:0]   remaining_bits;
  logic [7:0]   loaded_bits;
  logic         even_single;
  logic         odd_single;
  logic         group_emptied;
  logic         load;
  logic [63:0]  zero_group;
  logic [63:0]  bounce_group;
  logic [7:0]   zero_bit;
  logic [7:0]   bounce_bit;

  function automatic logic single_bit(input logic [3:0] bits);
    return bits != 4'd0 && (bits & (bits - 4'd1)) == 4'd0;
  endfunction

  // Lowest set flag, found in every octet at once and then by octet
  function automatic logic [5:0] lowest_set(input logic [63:0] flags);
    logic [7:0]      octet_any;
    logic [7:0][2:0] octet_lowest;
    logic [2:0]      octet;
    for (int index = 0; index < 8; index++) begin
      octet_any[index] = |flags[8 * index +: 8];
      octet_lowest[index] = '0;
      for (int position = 7; position >= 0; position--) begin
        if (flags[8 * index + position]) begin
          octet_lowest[index] = 3'(position);
        end
      end
    end
    octet = '0;
    for (int index = 7; index >= 0; index--) begin
      if (octet_any[index]) begin
        octet = 3'(index);
      end
    end
    return {octet, octet_lowest[octet]};
  endfunction

  // First set group after start, with start itself last
  function automatic logic [5:0] first_group_after(input logic [63:0] flags, input logic [5:0] start);
    logic [63:0] above;
    above = flags & ~((64'd2 << start) - 64'd1);
    return (above != '0) ? lowest_set(above) : lowest_set(flags);
  endfunction

  // candidates in the visited group
  always_comb begin
    even_position = '0;
    odd_position = '0;
    for (int index = 3; index >= 0; index--) begin
      if (group_bits[2 * index]) begin
        even_position = 2'(index);
      end
      if (group_bits[2 * index + 1]) begin
        odd_position = 2'(index);
      end
    end
  end

  assign even_valid = |{group_bits[6], group_bits[4], group_bits[2], group_bits[0]};
  assign odd_valid = |{group_bits[7], group_bits[5], group_bits[3], group_bits[1]};
  assign even_slot = {group, even_position, 1'b0};
  assign odd_slot = {group, odd_position, 1'b1};

  // map update
  assign drain_bit = drain_odd ? {odd_position, 1'b1} : {even_position, 1'b0};
  assign drain_onehot = drain ? (8'd1 << drain_bit) : 8'd0;

  // Sets are decoded by group first, so each set condition drives 64 group
  // enables rather than all 512 bits.
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      zero_group[index] = zero_set && zero_slot[8:3] == 6'(index);
      bounce_group[index] = bounce_set && bounce_slot[8:3] == 6'(index);
    end
    zero_bit = 8'd1 << zero_slot[2:0];
    bounce_bit = 8'd1 << bounce_slot[2:0];
  end

  always_comb begin
    map_next = map;
    map_next[{group, drain_bit}] = map[{group, drain_bit}] && !drain;
    for (int index = 0; index < 64; index++) begin
      map_next[8 * index +: 8] = map_next[8 * index +: 8] | (zero_bit & {8{zero_group[index]}}) | (bounce_bit & {8{bounce_group[index]}});
      summary_next[index] = |map_next[8 * index +: 8];
    end
  end

  // group walk
  assign remaining_bits = group_bits & ~drain_onehot;
  assign even_single = single_bit({group_bits[6], group_bits[4], group_bits[2], group_bits[0]});
  assign odd_single = single_bit({group_bits[7], group_bits[5], group_bits[3], group_bits[1]});

  // The group empties when it was empty or when its last bit drains. This is
  // worked out from the register, not from remaining_bits, to keep the drain
  // decision off the long side of the load.
  always_comb begin
    if (!even_valid && !odd_valid) begin
      group_emptied = 1'b1;
    end else if (drain && drain_odd) begin
      group_emptied = odd_single && !even_valid;
    end else if (drain) begin
      group_emptied = even_single && !odd_valid;
    end else begin
      group_emptied = 1'b0;
    end
  end

  assign load = group_emptied && next_group_valid;
  assign loaded_bits = map[8 * next_group +: 8] & ~((next_group == group) ? drain_onehot : 8'd0);

  // Both searches are registered and the load of the cycle before picks
  // one, so the late load never reaches back into the 64-group search.
  assign next_group = loaded ? after_next : after_group;

  // The any flag may stay high for one cycle after the last bit drains, which
  // only sends a zero through the map. It must never be low while a bit is
  // set, because a direct read and a drain would then meet at F.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map <= '0;
      summary <= '0;
      any <= 1'b0;
      group <= '0;
      group_bits <= '0;
      after_group <= '0;
      after_next <= '0;
      loaded <= 1'b0;
      next_group_valid <= 1'b0;
    end else begin
      map <= map_next;
      summary <= summary_next;
      any <= |summary || zero_set || bounce_set;
      if (load) begin
        group <= next_group;
        group_bits <= loaded_bits;
      end else begin
        group_bits <= remaining_bits;
      end
      after_group <= first_group_after(summary, group);
      after_next <= first_group_after(summary, next_group);
      loaded <= load;
      next_group_valid <= |summary;
    end
  end

endmodule
