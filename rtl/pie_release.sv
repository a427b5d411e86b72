// Reads entries ahead from the tap's elastic buffer into a four-entry prefetch queue and
// offers the head to the crossbar once the common release time reaches its release time
// R = stamp - offset + 64. The queue holds R - 64 in full, on the scale of the common
// registers, and each entry keeps a due flag, so a queued entry needs only equality tests
// against the next two release times. Every decision for the next cycle is registered
// twice, for a release time that stands and for one that advances, and the registered
// advance picks one at the start of the cycle.
module pie_release #(
  parameter int TAP = 0,
  parameter int NUM_BANKS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             side_clear,
  input  logic             available,
  output logic             read_enable,
  input  logic [127:0]     read_data,
  input  logic [1:0][39:0] base_pair,
  input  logic [1:0][39:0] next_pair,
  input  logic [1:0][39:0] second_pair,
  input  logic [1:0][23:0] clear_pair,
  input  logic             clear_deep,
  input  logic [8:0]       clear_slack,
  input  logic             catch_up,
  input  logic             advance,
  input  logic             lagging,
  input  logic [7:0]       offset,
  output logic             request,
  output logic [3:0]       request_bank,
  input  logic             grant,
  output logic             backlog,
  output logic             clear_ahead,
  output logic             out_valid,
  output logic [3:0]       out_bank,
  output logic [113:0]     out_desc,
  output logic             accepted_event,
  output logic             late_event
);

  localparam int DEPTH = 4;

  // a after b: (a - b) mod 2^N lies in [1, 2^(N-1)). The lower bits are compared by a
  // prefix tree, and the top bit of the difference follows from the top bits and that borrow.
  function automatic logic after(input logic [39:0] a, input logic [39:0] b);
    logic [63:0] below;
    logic [63:0] same;
    below = {25'h0, ~a[38:0] & b[38:0]};
    same  = {25'h1ff_ffff, ~(a[38:0] ^ b[38:0])};
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        below[i] = below[2*i+1] | (same[2*i+1] & below[2*i]);
        same[i]  = same[2*i+1] & same[2*i];
      end
    end
    return (a[39] ^ b[39]) ? below[0] : ~same[0] & ~below[0];
  endfunction

  function automatic logic after_low(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] below;
    logic [31:0] same;
    below = {9'h0, ~a[22:0] & b[22:0]};
    same  = {9'h1ff, ~(a[22:0] ^ b[22:0])};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        below[i] = below[2*i+1] | (same[2*i+1] & below[2*i]);
        same[i]  = same[2*i+1] & same[2*i];
      end
    end
    return (a[23] ^ b[23]) ? below[0] : ~same[0] & ~below[0];
  endfunction

  // a == b + c (mod 2^40) without a carry chain. If the sum equals a, the carry into each
  // bit is a ^ b ^ c there, and the carry out follows from that bit alone: b & c, or
  // (b | c) & ~a. The sum equals a exactly when every bit agrees with the carry so formed.
  function automatic logic equals_sum(input logic [39:0] a, input logic [39:0] b,
                                      input logic [39:0] c);
    logic [39:0] carry;
    carry = {(b[38:0] & c[38:0]) | ((b[38:0] | c[38:0]) & ~a[38:0]), 1'b0};
    return &(~(a ^ b ^ c ^ carry));
  endfunction

  // after(a, b + c) for c = -negated_c, without forming b + c. One row of full adders
  // gives a - b - c = a + ~b + 1 + negated_c as s + e, and only the carry into the top bit
  // (a prefix tree) and a zero test (as in equals_sum) are needed from that sum.
  function automatic logic after_sum(input logic [39:0] a, input logic [39:0] b,
                                     input logic [39:0] negated_c);
    logic [39:0] s;
    logic [39:0] e;
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic        zero;
    s = a ^ ~b ^ negated_c;
    e = {(a[38:0] & ~b[38:0]) | (a[38:0] & negated_c[38:0]) | (~b[38:0] & negated_c[38:0]),
         1'b1};
    generate_bits  = {25'h0, s[38:0] & e[38:0]};
    propagate_bits = {25'h1ff_ffff, s[38:0] | e[38:0]};
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        generate_bits[i]  = generate_bits[2*i+1] | (propagate_bits[2*i+1] & generate_bits[2*i]);
        propagate_bits[i] = propagate_bits[2*i+1] & propagate_bits[2*i];
      end
    end
    zero = &(~(s ^ e ^ {s[38:0] | e[38:0], 1'b0}));
    return ~(s[39] ^ e[39] ^ generate_bits[0]) & ~zero;
  endfunction

  logic reset_q;
  logic flush;
  logic advanced;

  always_ff @(posedge clk) begin
    reset_q  <= reset;
    advanced <= advance & ~reset_q;
  end

  assign flush = reset_q | side_clear;

  // common release time, each value picked from its pair by the local copy of the advance
  logic [39:0] release_base;
  logic [39:0] release_base_next;
  logic [39:0] release_base_second;
  logic [23:0] release_base_clear;

  assign release_base        = base_pair[advanced];
  assign release_base_next   = next_pair[advanced];
  assign release_base_second = second_pair[advanced];
  assign release_base_clear  = clear_pair[advanced];

  // offset
  logic [7:0] offset_q;

  always_ff @(posedge clk) begin
    offset_q <= offset;
  end

  // queue control
  logic [2:0]       count;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] next_head;
  logic             read_pending;
  logic             room;
  logic             fire;
  logic             request_held;
  logic             request_advanced;
  logic             exact_held;
  logic             exact_advanced;
  logic             head_exact;
  logic [3:0]       head_bank;

  assign room         = read_pending ? count < 3'(DEPTH - 1) : count < 3'(DEPTH);
  assign read_enable  = available & room & ~flush;
  assign request      = (advanced ? request_advanced : request_held) & ~flush;
  assign head_exact   = advanced ? exact_advanced : exact_held;
  assign request_bank = head_bank;
  assign fire         = request & grant;
  assign next_head    = {head[DEPTH-2:0], head[DEPTH-1]};

  always_ff @(posedge clk)
    if (flush) begin
      count        <= '0;
      head         <= DEPTH'(1);
      tail         <= DEPTH'(1);
      read_pending <= 1'b0;
    end else begin
      count        <= count + 3'(read_pending) - 3'(fire);
      head         <= fire ? next_head : head;
      tail         <= read_pending ? {tail[DEPTH-2:0], tail[DEPTH-1]} : tail;
      read_pending <= read_enable;
    end

  // entry coming in from the buffer
  logic [39:0] incoming_release;
  logic [87:0] incoming_flow;
  logic [19:0] bank_product;

  assign incoming_release = read_data[39:0] - 40'(offset_q);
  assign incoming_flow    = {read_data[63:40], read_data[95:80], read_data[79:64],
                             read_data[127:96]};
  assign bank_product     = 20'(read_data[111:96]) * 20'(NUM_BANKS);

  // The incoming entry is judged on its raw stamp against the bases plus the offset, which
  // keeps the subtractor off the path from the buffer read. The sums are never formed:
  // equals_sum and after_sum compare against them without a carry chain, so the bases,
  // which come from the advance register's multiplexers, reach the flags through a few
  // gates.
  logic [39:0] negated_offset;
  logic        incoming_first;
  logic        incoming_second;
  logic        incoming_held;
  logic        incoming_advanced;
  logic        incoming_exact_held;
  logic        incoming_exact_advanced;

  assign negated_offset = -40'(offset_q);

  assign incoming_first          = equals_sum(read_data[39:0], release_base_next, 40'(offset_q));
  assign incoming_second         = equals_sum(read_data[39:0], release_base_second, 40'(offset_q));
  assign incoming_exact_held     = equals_sum(read_data[39:0], release_base, 40'(offset_q));
  assign incoming_exact_advanced = catch_up ? incoming_second : incoming_first;
  assign incoming_held           = ~after_sum(read_data[39:0], release_base, negated_offset);
  assign incoming_advanced       = incoming_held | incoming_first
                                 | (catch_up & incoming_second);

  // prefetch entries, each written whole on its own gated clock
  logic [DEPTH-1:0][39:0] queue_release;
  logic [DEPTH-1:0][87:0] queue_flow;
  logic [DEPTH-1:0][3:0]  queue_bank;
  logic [DEPTH-1:0]       due_held;
  logic [DEPTH-1:0]       due_advanced;
  logic [DEPTH-1:0]       at_held;
  logic [DEPTH-1:0]       at_advanced;
  logic [DEPTH-1:0]       entry_due;
  logic [DEPTH-1:0]       entry_advanced;
  logic [DEPTH-1:0]       entry_exact;
  logic [DEPTH-1:0]       entry_exact_advanced;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic entry_clk;

    pie_clock_gate gate (
      .clk         (clk),
      .enable      (reset_q | (read_pending & tail[entry])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_release[entry] <= incoming_release;
      queue_flow[entry]    <= incoming_flow;
      queue_bank[entry]    <= bank_product[19:16];
    end

    // An entry turns due when the release time reaches R, so only the one or two values
    // that the next step passes need a compare. A second flag says that R equals the
    // release time, which a jump never makes true. A held entry lies at most the lag plus
    // 62 above the release time, so the low 24 bits decide while the lag stays below
    // 2^23 - 64 cycles.
    logic first;
    logic second;

    assign first  = queue_release[entry][23:0] == release_base_next[23:0];
    assign second = queue_release[entry][23:0] == release_base_second[23:0];

    assign entry_due[entry]            = advanced ? due_advanced[entry] : due_held[entry];
    assign entry_exact[entry]          = advanced ? at_advanced[entry] : at_held[entry];
    assign entry_advanced[entry]       = entry_due[entry] | first | (catch_up & second);
    assign entry_exact_advanced[entry] = catch_up ? second : first;

    always_ff @(posedge clk) begin
      if (read_pending && tail[entry]) begin
        due_held[entry]     <= incoming_held;
        due_advanced[entry] <= incoming_advanced;
        at_held[entry]      <= incoming_exact_held;
        at_advanced[entry]  <= incoming_exact_advanced;
      end else begin
        due_held[entry]     <= entry_due[entry];
        due_advanced[entry] <= entry_advanced[entry];
        at_held[entry]      <= entry_exact[entry];
        at_advanced[entry]  <= entry_exact_advanced[entry];
      end
    end
  end

  // Entries are in R order, so the one right behind the head is the next to turn due. A
  // change of offset can break that order, and then a due entry may wait behind a head that
  // is not due. That entry is late anyway, and counting it would stop the release time short
  // of the head for good, so a backlog needs a due head.
  assign backlog = ~flush & (count > 3'd1) & |(head & entry_due) & |(next_head & entry_due);

  // lowest R still to come
  // Stamps of one tap rise, so nothing behind the head has a lower R, which is compared
  // with the clear mark T + 128. The low 24 bits are enough, since no pending R lies more
  // than a few hundred cycles below the release time. With no entry in sight, anything
  // still to arrive was stamped at most 16 cycles ago, the longest pipeline from stamp to
  // head, so its R is at least tod + 48 - offset. The slack is the lag less 192 of two
  // cycles before, and T can rise by 256 from then until a jump that uses this register
  // lands, so the bound clears it when the slack exceeds offset + 16. An entry on its way
  // from the buffer gives no bound for a cycle.
  logic [39:0] head_full_release;
  logic        head_clear;
  logic        idle_clear;

  always_comb begin
    head_full_release = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_full_release |= {40{head[entry]}} & queue_release[entry];
    end
  end

  assign head_clear = after_low(head_full_release[23:0], release_base_clear);
  assign idle_clear = clear_deep & (clear_slack > {1'b0, offset_q} + 9'd16);

  always_ff @(posedge clk) begin
    if (count != 3'd0) begin
      clear_ahead <= ~flush & head_clear;
    end else begin
      clear_ahead <= ~flush & ~read_pending & ~available & idle_clear;
    end
  end

  // head decision for the next cycle
  logic       stay_held;
  logic       stay_advanced;
  logic       stay_exact_held;
  logic       stay_exact_advanced;
  logic       pop_held;
  logic       pop_advanced;
  logic       pop_exact_held;
  logic       pop_exact_advanced;
  logic [3:0] stay_bank;
  logic [3:0] pop_bank;
  logic       stay_valid;
  logic       pop_valid;

  always_comb begin
    stay_held           = |(head & entry_due);
    stay_advanced       = |(head & entry_advanced);
    stay_exact_held     = |(head & entry_exact);
    stay_exact_advanced = |(head & entry_exact_advanced);
    pop_held            = |(next_head & entry_due);
    pop_advanced        = |(next_head & entry_advanced);
    pop_exact_held      = |(next_head & entry_exact);
    pop_exact_advanced  = |(next_head & entry_exact_advanced);
    stay_bank           = '0;
    pop_bank            = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stay_bank |= {4{head[entry]}} & queue_bank[entry];
      pop_bank  |= {4{next_head[entry]}} & queue_bank[entry];
    end

    if (count == 3'd0) begin
      stay_held           = incoming_held;
      stay_advanced       = incoming_advanced;
      stay_exact_held     = incoming_exact_held;
      stay_exact_advanced = incoming_exact_advanced;
      stay_bank           = bank_product[19:16];
    end
    if (count == 3'd1) begin
      pop_held           = incoming_held;
      pop_advanced       = incoming_advanced;
      pop_exact_held     = incoming_exact_held;
      pop_exact_advanced = incoming_exact_advanced;
      pop_bank           = bank_product[19:16];
    end
  end

  assign stay_valid = count != 3'd0 || read_pending;
  assign pop_valid  = count > 3'd1 || read_pending;

  always_ff @(posedge clk) begin
    if (flush) begin
      request_held     <= 1'b0;
      request_advanced <= 1'b0;
    end else begin
      request_held     <= fire ? pop_valid & pop_held : stay_valid & stay_held;
      request_advanced <= fire ? pop_valid & pop_advanced : stay_valid & stay_advanced;
    end

    exact_held     <= fire ? pop_exact_held : stay_exact_held;
    exact_advanced <= fire ? pop_exact_advanced : stay_exact_advanced;
    head_bank      <= fire ? pop_bank : stay_bank;
  end

  // release register
  // A descriptor fires with R at or below the release time, and the release time is at or
  // below the time of day, so it is on time only if R equals the release time and the
  // release time does not lag.
  logic [23:0] head_release;
  logic [87:0] head_flow;

  always_comb begin
    head_release = '0;
    head_flow    = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_release |= {24{head[entry]}} & queue_release[entry][23:0];
      head_flow    |= {88{head[entry]}} & queue_flow[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid      <= 1'b0;
      late_event     <= 1'b0;
    end else begin
      out_valid      <= fire;
      late_event     <= fire & ~(head_exact & ~lagging);
    end

    out_bank <= head_bank;
    out_desc <= {2'(TAP), head_release + 24'd64, head_flow};
  end

  assign accepted_event = out_valid;

  // checks
  // A descriptor is timely if it was not yet due when it entered the queue and did not
  // turn due behind an entry that was not due (as after an offset raise, which makes it
  // wait for that entry). Every fired descriptor must be due, and a timely one must not be
  // older than the release time of the cycle before, which keeps it behind no larger R of
  // another tap. The logic here feeds only the assertions and leaves synthesis.
  logic [DEPTH-1:0] entry_timely;
  logic [DEPTH-1:0] due_behind_waiting;
  logic [39:0]      base_before;
  logic             head_timely;

  always_comb begin
    logic [DEPTH-1:0] position;
    logic             waiting;
    position           = head;
    waiting            = 1'b0;
    due_behind_waiting = '0;
    for (int step = 0; step < DEPTH; step++) begin
      if (3'(step) < count) begin
        if (waiting && |(position & entry_due)) due_behind_waiting |= position;
        if (!(|(position & entry_due))) waiting = 1'b1;
      end
      position = {position[DEPTH-2:0], position[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    base_before <= release_base;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pending && tail[entry]) begin
        entry_timely[entry] <= advance ? ~incoming_advanced : ~incoming_held;
      end else if (due_behind_waiting[entry]) begin
        entry_timely[entry] <= 1'b0;
      end
    end
  end

  assign head_timely = |(head & entry_timely);

  always_ff @(posedge clk)
    if (!reset_q) begin
      assert (count <= 3'(DEPTH));
      assert (!(count == 3'(DEPTH) && read_pending));
      assert (!(request && count == 3'd0));
      if (fire) begin
        assert (!after(head_full_release, release_base));
        assert (!(head_timely && after(base_before, head_full_release)));
      end
    end

endmodule
