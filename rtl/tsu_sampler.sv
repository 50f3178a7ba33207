// Occupancy sampler and steering for untargeted tasks.
//
// Every 1,024 cycles we capture the 16 eject-queue occupancies and give each unit below the threshold an allowance of
// the threshold minus its occupancy. Each bank keeps its own round-robin position in each arc, moved past every unit it
// takes there, and is offered the first unit with allowance from that position (bank 1 the next one when bank 0 has the
// same and a record to place). Bank 0's offer and the unit after it are also the retarget's first two candidates, and a
// retarget to bank 0's offer moves bank 0's position on too. With no unit live the offers are the first unmasked units
// from the positions. Every assignment spends cost tag + 1 of its unit's allowance, and a retarget also zeroes the
// allowance of the unit that the flit missed until the next snapshot. A bank falls back to an arc's offer only when
// steer_spent says that no unit of the arc has allowance left and the arc has two unmasked units or more. In an arc
// with a masked unit, a bank whose own ready queue for the arc is empty, while its queue for the other arc is not, also
// takes the fallback offer, so that the injector of the arc that runs out first is not starved while the other arc
// still holds allowance. In an arc with a masked unit, a unit that is nearly full, counting the untargeted tasks
// already assigned to it and not yet ejected, is left out of the offers, the fallback round and the retarget, and the
// arc takes no untargeted record while every unmasked unit of it is nearly full, since further records would only
// circle and keep the targeted work for its masked units out of the injector.
//
// STEER_MASK reaches the allowance load from the AXI slave, as THRESHOLD does. The fallback and the retarget read it
// through a clk copy and a registered vector of the arc's unmasked positions. When nothing is live the offer registers
// take the first two of those positions that are not nearly full, picked from the bank's position beside the live
// pick, so the mask adds one 2:1 selection at their inputs and no logic inside the offer loop. They follow a write
// three core cycles after the register changes.
module tsu_sampler (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [15:0][6:0]     occupancy,
  input  logic [15:0]          untargeted_eject,
  input  logic [6:0]           threshold,
  input  logic [15:0]          steer_mask,
  output logic [15:0][6:0]     snapshot,
  output logic [1:0][1:0][3:0] steer_unit,
  output logic [1:0][1:0]      steer_allowed,
  output logic [1:0]           steer_fallback,
  output logic [1:0]           steer_spent,
  output logic [1:0]           steer_masked,
  input  logic [1:0]           steer_ready,
  input  logic [1:0]           steer_take,
  input  logic [1:0]           steer_take_arc,
  input  logic [1:0][1:0]      steer_take_cost,
  output logic [1:0][3:0][3:0] retarget_candidate,
  output logic [1:0][3:0]      retarget_eligible,
  input  logic [1:0]           retarget_take,
  input  logic [1:0][3:0]      retarget_missed,
  input  logic [1:0][3:0]      retarget_chosen,
  input  logic [1:0][1:0]      retarget_cost
);

  // Position k of arc a is unit {k[2], ~a, k[1:0]}, so arc 0 holds units 4..7 and 12..15.
  function automatic logic [3:0] unit_at(input int arc, input logic [2:0] position);
    unit_at = {position[2], arc == 0, position[1:0]};
  endfunction

  // First and second live position at or after start, going round the arc.
  // Returns {first_ok, second_ok, first[2:0], second[2:0]}. With nothing live, first is start itself; with one
  // live, second is the position after first, so the two always differ.
  function automatic logic [7:0] pick(input logic [2:0] start, input logic [7:0] live);
    logic [7:0] rotated;
    logic [7:0] rest;
    logic [7:0] first_onehot;
    logic [2:0] first;
    logic [2:0] second;
    logic       first_ok;
    logic       second_ok;
    for (int i = 0; i < 8; i++) begin
      rotated[i] = live[start + 3'(i)];
    end
    first = start;
    first_onehot = 8'd0;
    first_ok = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        first = start + 3'(i);
        first_onehot = 8'd1 << i;
        first_ok = 1'b1;
      end
    end
    rest = rotated & ~first_onehot;
    second = first + 3'd1;
    second_ok = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (rest[i]) begin
        second = start + 3'(i);
        second_ok = 1'b1;
      end
    end
    pick = {first_ok, second_ok, first, second};
  endfunction

  logic [9:0]       epoch;
  logic             snapshot_edge;
  logic             allowance_edge;
  logic [15:0][6:0] allowance;
  logic [15:0][6:0] allowance_next;
  logic [15:0]      missed_now;
  logic [15:0][1:0] in_flight;
  logic [15:0]      live;
  logic [15:0]      left;

  logic [1:0][2:0]  first_position;
  logic [1:0][2:0]  second_position;
  logic [1:0]       first_ok;
  logic [1:0][1:0][3:0] previous_unit;
  logic [1:0]       first_eligible;
  logic [1:0]       second_eligible;
  logic [1:0][2:0]  fallback_first;
  logic [1:0][2:0]  fallback_second;
  logic [1:0]       fallback_first_ok;
  logic [1:0]       fallback_second_ok;

  logic [15:0]          mask_copy;
  logic [1:0][7:0]      open_position;
  logic [1:0]           table_one;
  logic [1:0]           table_two;
  logic [1:0]           table_all;
  logic [1:0][1:0]      offer_counts;

  logic [1:0][1:0][2:0] pointer;
  logic [1:0][2:0]      bank1_position;
  logic [1:0]           bank1_ok;
  logic [1:0]           spent;
  logic [1:0]           fallback_open;
  logic [15:0][5:0]     on_way;
  logic [15:0][5:0]     on_way_next;
  logic [15:0]          nearly_full;
  logic [1:0]           arc_full;

  // sampling period
  assign snapshot_edge = epoch == 10'd0;
  assign allowance_edge = epoch == 10'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= 10'd0;
    end else begin
      epoch <= epoch + 10'd1;
    end
  end

  // The occupancy bus crosses the strip, so it goes straight into the snapshot and the allowances follow an edge
  // later. The first snapshot is taken on the first edge after reset.
  always_ff @(posedge clk) begin
    if (snapshot_edge) begin
      snapshot <= occupancy;
    end
  end

  // offered units
  always_comb begin
    for (int arc = 0; arc < 2; arc++) begin
      retarget_candidate[arc][0] = unit_at(arc, first_position[arc]);
      retarget_candidate[arc][1] = unit_at(arc, second_position[arc]);
      retarget_candidate[arc][2] = unit_at(arc, fallback_first[arc]);
      retarget_candidate[arc][3] = unit_at(arc, fallback_second[arc]);
      retarget_eligible[arc] = {fallback_second_ok[arc], fallback_first_ok[arc], second_eligible[arc],
                                first_eligible[arc]};
      steer_unit[0][arc] = unit_at(arc, first_position[arc]);
      steer_unit[1][arc] = unit_at(arc, bank1_position[arc]);
      steer_allowed[0][arc] = first_ok[arc] & ~arc_full[arc];
      steer_allowed[1][arc] = bank1_ok[arc] & ~arc_full[arc];
      steer_fallback[arc] = fallback_open[arc] & ~arc_full[arc];
      steer_spent[arc] = spent[arc] | arc_full[arc];
    end
  end

  // mask copy and unmasked positions
  // Neither has a reset: both follow the register at every edge, during a core reset too.
  always_ff @(posedge clk) begin
    mask_copy <= steer_mask;
  end

  always_ff @(posedge clk) begin
    for (int arc = 0; arc < 2; arc++) begin
      logic [7:0] open;
      logic [7:0] entry;
      for (int position = 0; position < 8; position++) begin
        open[position] = ~mask_copy[unit_at(arc, 3'(position))];
      end
      entry = pick(3'd0, open);
      open_position[arc] <= open;
      table_one[arc] <= entry[7];
      table_two[arc] <= entry[6];
      table_all[arc] <= &open;
    end
  end

  // The banks register steer_take, so a take names the unit offered in the cycle before it.
  always_ff @(posedge clk) begin
    previous_unit <= steer_unit;
  end

  // allowances
  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      logic [3:0] spend;
      logic       arc;
      arc = ~unit[2];
      spend = 4'd0;
      for (int bank = 0; bank < 2; bank++) begin
        if (steer_take[bank] && steer_take_arc[bank] == arc && previous_unit[bank][arc] == 4'(unit)) begin
          spend = spend + {2'd0, steer_take_cost[bank]} + 4'd1;
        end
      end
      if (retarget_take[arc] && retarget_chosen[arc] == 4'(unit)) begin
        spend = spend + {2'd0, retarget_cost[arc]} + 4'd1;
      end
      missed_now[unit] = retarget_take[arc] & (retarget_missed[arc] == 4'(unit));

      if (allowance_edge) begin
        allowance_next[unit] = (snapshot[unit] < threshold && !steer_mask[unit]) ? threshold - snapshot[unit] : 7'd0;
      end else if (missed_now[unit] || allowance[unit] <= {3'd0, spend}) begin
        allowance_next[unit] = 7'd0;
      end else begin
        allowance_next[unit] = allowance[unit] - {3'd0, spend};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allowance <= '0;
    end else begin
      allowance <= allowance_next;
    end
  end

  // live units
  // A unit is offered with allowance only if it keeps some after every take that may still be on its way. The
  // allowance seen here holds every take up to this cycle's retargets, and a bank that has a record at F now may
  // take the unit it is offered, at a cost of up to 4, which is only reported in the next cycle. Only an offer that
  // the bank can take counts, with allowance or as the fallback of a spent arc. The offers without allowance stay
  // where the positions are until a bank takes, so counting them could keep a unit with a little allowance from
  // being offered, and its arc from being spent, until the next snapshot.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int arc = 0; arc < 2; arc++) begin
        offer_counts[bank][arc] = (bank == 0 ? first_ok[arc] : bank1_ok[arc]) | (spent[arc] & fallback_open[arc]);
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      in_flight[unit] = 2'd0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int arc = 0; arc < 2; arc++) begin
          if (steer_ready[bank] && offer_counts[bank][arc] && steer_unit[bank][arc] == 4'(unit)) begin
            in_flight[unit] = in_flight[unit] + 2'd1;
          end
        end
      end
      live[unit] = ~missed_now[unit] & ~nearly_full[unit] & (allowance_next[unit] > {3'd0, in_flight[unit], 2'd0});
    end
  end

  // An arc is spent when no unit of it that is not nearly full has allowance left after the takes seen so far. A
  // bank take still on its way may spend a unit's last allowance, so the flag can come a cycle late, never early.
  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      left[unit] = ~nearly_full[unit] & (allowance_next[unit] != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spent <= 2'b11;
    end else begin
      spent[0] <= ~|{left[15:12], left[7:4]};
      spent[1] <= ~|{left[11:8], left[3:0]};
    end
  end

  // untargeted tasks on their way
  // Each unit counts the untargeted tasks assigned to it that it has not ejected yet, in the banks' ready queues or
  // on the ring. A bank take is counted when it is reported, a cycle after it, and a retarget moves its task from
  // the missed unit to the chosen one. The count stays within two queues of 12 and the 18 ring slots.
  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      logic       arc;
      logic [5:0] count;
      arc = ~unit[2];
      count = on_way[unit];
      for (int bank = 0; bank < 2; bank++) begin
        if (steer_take[bank] && steer_take_arc[bank] == arc && previous_unit[bank][arc] == 4'(unit)) begin
          count = count + 6'd1;
        end
      end
      if (retarget_take[arc] && retarget_chosen[arc] == 4'(unit)) begin
        count = count + 6'd1;
      end
      if (retarget_take[arc] && retarget_missed[arc] == 4'(unit)) begin
        count = count - 6'd1;
      end
      if (untargeted_eject[unit]) begin
        count = count - 6'd1;
      end
      on_way_next[unit] = count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      on_way <= '0;
    end else begin
      on_way <= on_way_next;
    end
  end

  // nearly full units and arcs
  // In an arc with a masked unit, a unit that holds 56 tasks or more, counting those on their way, gets no further
  // untargeted record or retargeted flit, and the arc is closed to untargeted records while every unmasked unit is
  // nearly full. Units that stop taking tasks would otherwise receive records by allowance or fallback that circle at
  // the injector's limit and hold the arc's ready queues. The flag reads the count's next value, so that with the
  // registered offers behind it no more than seven tasks reach a unit after the one that brings it to 56.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nearly_full <= '0;
      arc_full <= 2'b00;
    end else begin
      for (int unit = 0; unit < 16; unit++) begin
        nearly_full[unit] <= ~table_all[~unit[2]] & (occupancy[unit] + 7'(on_way_next[unit]) >= 7'd56);
      end
      for (int arc = 0; arc < 2; arc++) begin
        logic all_full;
        all_full = 1'b1;
        for (int position = 0; position < 8; position++) begin
          if (open_position[arc][position] && !nearly_full[unit_at(arc, 3'(position))]) begin
            all_full = 1'b0;
          end
        end
        arc_full[arc] <= ~table_all[arc] & table_one[arc] & all_full;
      end
    end
  end

  // round-robin positions
  // A bank's take is reported a cycle late and names the unit it was offered in the cycle before, so the position
  // moves past that unit. A retarget to bank 0's offer is seen in its own cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= {3'd1, 3'd1, 3'd0, 3'd0};
    end else begin
      for (int arc = 0; arc < 2; arc++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (bank == 0 && retarget_take[arc] && retarget_chosen[arc] == unit_at(arc, first_position[arc])) begin
            pointer[bank][arc] <= first_position[arc] + 3'd1;
          end else if (steer_take[bank] && steer_take_arc[bank] == 1'(arc)) begin
            pointer[bank][arc] <= {previous_unit[bank][arc][3], previous_unit[bank][arc][1:0]} + 3'd1;
          end
        end
      end
    end
  end

  // next offer
  for (genvar arc = 0; arc < 2; arc++) begin : g_offer
    logic [7:0] arc_live;
    logic [2:0] start;
    logic [7:0] next_offer;
    logic       any_live;
    logic [7:0] rotated_open;
    logic [7:0] rotated_live;
    logic [7:0] first_onehot;
    logic       after_first_open;
    logic [2:0] bank1_start;
    logic [6:0] bank1_offer;
    logic [7:0] room;
    logic [7:0] room_offer;
    logic [7:0] bank1_room_offer;
    logic [2:0] room_own;

    for (genvar position = 0; position < 8; position++) begin : g_live
      assign arc_live[position] = live[unit_at(arc, 3'(position))];
      assign room[position] = open_position[arc][position] & ~nearly_full[unit_at(arc, 3'(position))];
    end

    assign start = pointer[0][arc];
    assign next_offer = pick(start, arc_live);
    assign any_live = next_offer[7];

    // Bank 1 starts from its own position and steps past bank 0's unit while bank 0 has a record to place, so the
    // banks share a unit only when it is the one live. An idle bank 0 would otherwise hide its parked unit from bank 1
    // for good. With none live it does the same over the unmasked units.
    assign bank1_start = pointer[1][arc];
    assign bank1_offer = 7'(pick(bank1_start, arc_live));

    // With none live, the offers go round the unmasked units that are not nearly full. These picks read registers
    // only, so they settle beside the live pick.
    assign room_offer = pick(start, room);
    assign bank1_room_offer = pick(bank1_start, room);
    assign room_own = bank1_room_offer[5:3];

    // With one unit live, the alternate is the position after it, which may be masked. Its bit is taken from the
    // live pick's one-hot, beside the position encoder, so it adds no level to the loop.
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        rotated_live[i] = arc_live[start + 3'(i)];
        rotated_open[i] = room[start + 3'(i + 1)];
      end
      first_onehot = 8'd0;
      for (int i = 7; i >= 0; i--) begin
        if (rotated_live[i]) begin
          first_onehot = 8'd1 << i;
        end
      end
    end

    assign after_first_open = |(first_onehot & rotated_open);

    // With one unit live, bank 1 is offered bank 0's unit too. With none, the offers are the first two unmasked
    // positions from their start that are not nearly full, at STEER_MASK 0 the start and the position after it,
    // and with only one such position both banks are offered it.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_ok[arc] <= 1'b0;
        first_position[arc] <= 3'd0;
        second_position[arc] <= 3'd1;
        bank1_ok[arc] <= 1'b0;
        bank1_position[arc] <= 3'd1;
        first_eligible[arc] <= open_position[arc][0];
        second_eligible[arc] <= open_position[arc][1];
        fallback_open[arc] <= open_position[arc][0] & open_position[arc][1];
      end else begin
        first_ok[arc] <= any_live;
        first_position[arc] <= any_live ? next_offer[5:3] : room_offer[5:3];
        second_position[arc] <= any_live ? next_offer[2:0] : room_offer[2:0];
        bank1_ok[arc] <= any_live;
        if (any_live) begin
          if (bank1_offer[5:3] != next_offer[5:3] || !steer_ready[0]) begin
            bank1_position[arc] <= bank1_offer[5:3];
          end else begin
            bank1_position[arc] <= bank1_offer[6] ? bank1_offer[2:0] : next_offer[5:3];
          end
        end else begin
          bank1_position[arc] <= room_own != room_offer[5:3] || !steer_ready[0] || !room_offer[6] ? room_own :
                                 bank1_room_offer[2:0];
        end
        first_eligible[arc] <= any_live | room_offer[7];
        second_eligible[arc] <= any_live ? next_offer[6] | after_first_open : room_offer[6];
        fallback_open[arc] <= table_two[arc];
      end
    end

    // fallback candidates of the retarget and the banks' refill
    always_ff @(posedge clk) begin
      fallback_first[arc] <= room_offer[5:3];
      fallback_second[arc] <= room_offer[2:0];
      fallback_first_ok[arc] <= room_offer[7];
      fallback_second_ok[arc] <= room_offer[6];
      steer_masked[arc] <= ~table_all[arc];
    end
  end

  // on-way counts neither wrap nor go below zero
  // The implication keeps the check quiet while reset_n is still unknown at power-up.
  for (genvar unit = 0; unit < 16; unit++) begin : g_on_way_check
    on_way_bounded: assert property (@(posedge clk) disable iff (!reset_n) reset_n |-> on_way[unit] <= 6'd42);
  end

endmodule
