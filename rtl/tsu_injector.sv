// Injector station at the head of one arc.
//
// A valid arriving flit always keeps the slot. A flit that passes here with its recirculation bit clear has missed
// its unit and gets the bit set, and a marked untargeted flit gets a new unit in this arc and the bit cleared, while
// a marked targeted flit passes as it is. The new unit is the first of the sampler's four candidates (the two
// offers, then the two fallback candidates) that is eligible and is not the missed unit. With none, the flit keeps
// its unit and only has the bit cleared, so it goes round once more. An empty slot takes a ready task of this arc
// from one of the two banks, alternating when both offer one, while fewer than 10 flits of this arc are on the ring.
module tsu_injector #(
  parameter int ARC = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [71:0]      flit_in,
  output logic [71:0]      flit_out,
  input  logic [1:0]       ready_valid,
  input  logic [1:0][69:0] ready_entry,
  output logic [1:0]       ready_take,
  input  logic [7:0]       eject_in,
  input  logic [3:0][3:0]  retarget_candidate,
  input  logic [3:0]       retarget_eligible,
  output logic             retarget_take,
  output logic [3:0]       retarget_missed,
  output logic [3:0]       retarget_chosen,
  output logic [1:0]       retarget_cost,
  output logic             event_inject,
  output logic             event_retarget
);

  localparam logic [3:0] FLIT_LIMIT = 4'd10;

  logic        marked;
  logic        targeted;
  logic [3:0]  arriving_unit;
  logic        retarget_now;
  logic        retarget_found;
  logic [3:0]  new_unit;
  logic [70:0] passing_body;
  logic        insert_window;
  logic        pick_bank1;
  logic        inserted;
  logic [69:0] picked_entry;
  logic [70:0] fresh_body;
  logic        slot_valid;
  logic [70:0] slot_body;
  logic        slot_clk;
  logic        bank_turn;
  logic [3:0]  flits_on_ring;
  logic [3:0]  ejected;
  logic [3:0]  remaining;
  logic        ring_room;

  // arriving flit
  assign marked = flit_in[70];
  assign targeted = flit_in[63];
  assign arriving_unit = flit_in[67:64];

  always_comb begin
    retarget_found = 1'b0;
    new_unit = arriving_unit;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (retarget_eligible[candidate] && retarget_candidate[candidate] != arriving_unit) begin
        retarget_found = 1'b1;
        new_unit = retarget_candidate[candidate];
      end
    end
  end

  assign retarget_now = flit_in[71] & marked & ~targeted & retarget_found;
  assign passing_body = {~marked | targeted, flit_in[69:68], retarget_now ? new_unit : arriving_unit, flit_in[63:0]};

  assign retarget_take = retarget_now;
  assign retarget_missed = arriving_unit;
  assign retarget_chosen = new_unit;
  assign retarget_cost = flit_in[69:68];

  // insertion
  // Everything but the banks' offers is settled from flops, so ready_valid and ready_entry, which arrive late
  // behind the record store, pass only the bank choice and two muxes before the slot.
  assign insert_window = ~flit_in[71] & enable & ring_room;
  assign pick_bank1 = ready_valid[1] & (bank_turn | ~ready_valid[0]);
  assign inserted = insert_window & (ready_valid[0] | ready_valid[1]);
  assign ready_take[0] = insert_window & ready_valid[0] & ~pick_bank1;
  assign ready_take[1] = insert_window & pick_bank1;
  assign picked_entry = pick_bank1 ? ready_entry[1] : ready_entry[0];
  assign fresh_body = {1'b0, picked_entry[65:64], picked_entry[69:66], picked_entry[63:0]};

  // ring slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= flit_in[71] | inserted;
    end
  end

  // The body of an empty slot is never read, so the body flops are clocked only while a flit arrives or the
  // slot may take one.
  tsu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (flit_in[71] | (enable & ring_room)),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_body <= insert_window ? fresh_body : passing_body;
  end

  assign flit_out = {slot_valid, slot_body};

  // flits of this arc on the ring
  // Eject pulses arrive a cycle after the ejection, so the count errs high for a cycle and the limit holds.
  always_comb begin
    ejected = 4'd0;
    for (int station = 0; station < 8; station++) begin
      ejected = ejected + {3'd0, eject_in[station]};
    end
  end

  assign remaining = flits_on_ring - ejected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flits_on_ring <= 4'd0;
      ring_room <= 1'b0;
      bank_turn <= 1'b0;
      event_inject <= 1'b0;
      event_retarget <= 1'b0;
    end else begin
      if (inserted) begin
        flits_on_ring <= remaining + 4'd1;
        ring_room <= remaining < FLIT_LIMIT - 4'd1;
        bank_turn <= ~pick_bank1;
      end else begin
        flits_on_ring <= remaining;
        ring_room <= remaining < FLIT_LIMIT;
      end
      event_inject <= inserted;
      event_retarget <= retarget_now;
    end
  end

  // destinations stay in this arc
  insert_in_arc: assert property (@(posedge clk) disable iff (!reset_n)
    inserted |-> picked_entry[68] == (ARC == 0));
  retarget_in_arc: assert property (@(posedge clk) disable iff (!reset_n)
    retarget_now |-> new_unit[2] == (ARC == 0));
  retarget_elsewhere: assert property (@(posedge clk) disable iff (!reset_n)
    retarget_now |-> new_unit != arriving_unit);

endmodule
