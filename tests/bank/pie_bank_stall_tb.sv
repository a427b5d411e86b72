// One join bank through a stream stall that outlasts three age periods (test=stall), and
// through 2^24 cycles of saturation after a long wait, which must run out an entry that no
// sweep can reach (test=age)
module pie_bank_stall_tb;

  localparam int STALL_CYCLES = 16_000_000;
  localparam logic [31:0] SIGNATURE = 32'h00AB_1234;
  localparam int SIGHTINGS = 5;
  localparam int GAP = 11;
  localparam int AGE_CYCLES = 16_779_216;
  localparam logic [31:0] FILLER = 32'h0011_0000;
  localparam int QUEUE_DEPTH = 12;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [3:0]   bcast_hit = '0;
  logic [455:0] bcast_desc = '0;
  logic [23:0]  release_time = '0;
  logic         record_valid;
  logic [127:0] record;
  logic         record_pop;
  logic         ready;
  logic         credit_return;
  logic         match_event;
  logic         insert_event;
  logic         eviction_event;
  logic         expired_event;
  logic         popping = 1'b0;
  logic         hold_back_off;
  logic         steps_off;
  logic         held_stuck;
  logic         feeding = 1'b0;
  string        test_name;
  int           credits = QUEUE_DEPTH;
  int           records = 0;
  int           inserts = 0;
  int           expired = 0;
  int           errors = 0;

  always #1 clk = ~clk;

  assign record_pop = popping & record_valid;

  pie_join_bank #(
    .BANK (0)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .bcast_hit      (bcast_hit),
    .bcast_desc     (bcast_desc),
    .credit_return  (credit_return),
    .window         (23'h10_0000),
    .epoch          (2'd0),
    .flush_start    (1'b0),
    .ready          (ready),
    .release_time   (release_time),
    .record_valid   (record_valid),
    .record         (record),
    .record_pop     (record_pop),
    .match_event    (match_event),
    .insert_event   (insert_event),
    .eviction_event (eviction_event),
    .expired_event  (expired_event)
  );

  // T on the time of day, as with idle taps
  always @(posedge clk) begin
    release_time <= release_time + 24'd1;
    if (insert_event) inserts <= inserts + 1;
    if (expired_event) expired <= expired + 1;
  end

  // Filler traffic on another index, as fast as the credits allow, so the queue never runs
  // empty and no sweep op loads
  always @(negedge clk) begin
    if (credit_return) credits++;
    if (feeding && credits > 0) begin
      bcast_hit = 4'b0001;
      bcast_desc = '0;
      bcast_desc[31:0] = FILLER;
      bcast_desc[111:88] = release_time;
      credits--;
    end else if (feeding) begin
      bcast_hit = '0;
    end
  end

  // Records in order, one more hop each
  always @(posedge clk) begin
    if (record_pop && test_name != "age") begin
      records <= records + 1;
      if (int'(record[63:56]) != records + 1 || record[103:80] != 24'(GAP)) begin
        $display("ERROR record %0d has hop %0d and delay %0d, expected hop %0d and delay %0d", records + 1,
                 record[63:56], record[103:80], records + 1, GAP);
        errors <= errors + 1;
      end
    end
  end

  // Stand in for the bad inputs: the hold-back of the age steps never engages, it never
  // ends, or no age step is ever taken
  initial begin
    hold_back_off = $test$plusargs("hold_back_off");
    held_stuck = $test$plusargs("held_stuck");
    steps_off = $test$plusargs("steps_off");
    if (hold_back_off) force dut.steps_held = 1'b0;
    if (held_stuck) force dut.steps_held = 1'b1;
    if (steps_off) force dut.age_step = 1'b0;
  end

  task automatic send(input logic [23:0] stamp);
    @(negedge clk);
    bcast_hit = 4'b0001;
    bcast_desc = '0;
    bcast_desc[31:0] = SIGNATURE;
    bcast_desc[111:88] = stamp;
    credits--;
    @(negedge clk);
    bcast_hit = '0;
    repeat (GAP - 2) @(negedge clk);
  endtask

  // The stream is stalled from the start, so three records fill the record register and
  // the FIFO, and the fifth sighting waits in the queue through the stall.
  task automatic test_stall();
    for (int sighting = 0; sighting < SIGHTINGS; sighting++) send(release_time);
    repeat (STALL_CYCLES) @(negedge clk);
    popping = 1'b1;
    repeat (100) @(negedge clk);
    if (records != SIGHTINGS - 1) begin
      $display("ERROR %0d records after the stall, expected %0d", records, SIGHTINGS - 1);
      errors++;
    end
    if (inserts != 1 || expired != 0) begin
      $display("ERROR %0d inserts and %0d expired, expected 1 and 0", inserts, expired);
      errors++;
    end
    $display("%0d records, %0d inserts, %0d expired after a stall of %0d cycles", records, inserts, expired,
             STALL_CYCLES);
  endtask

  // One entry, a wait of 2,000 cycles for record room, then filler traffic for 2^24 + 2,000
  // cycles. The entry's stamp then reads as 2,000 cycles old, inside the window, so only its
  // run-out hold keeps the next sighting from matching it.
  task automatic test_age();
    int inserts_before;
    int expired_before;
    send(release_time);
    for (int sighting = 0; sighting < SIGHTINGS; sighting++) send(release_time);
    repeat (2_000) @(negedge clk);
    popping = 1'b1;
    repeat (100) @(negedge clk);
    feeding = 1'b1;
    repeat (AGE_CYCLES) @(negedge clk);
    expired_before = expired;
    feeding = 1'b0;
    @(negedge clk);
    bcast_hit = '0;
    repeat (40) @(negedge clk);
    inserts_before = inserts;
    send(release_time);
    repeat (40) @(negedge clk);
    // The idle sweep after the filler may retire the entry before the sighting does
    if (inserts != inserts_before + 1 || expired != expired_before + 1) begin
      $display("ERROR the sighting after 2^24 cycles gave %0d inserts and %0d expired, expected 1 and 1",
               inserts - inserts_before, expired - expired_before);
      errors++;
    end
    $display("sighting after %0d cycles of saturation: %0d inserts, %0d expired", AGE_CYCLES,
             inserts - inserts_before, expired - expired_before);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "stall";
    repeat (4) @(negedge clk);
    reset = 1'b0;
    wait (ready);
    repeat (10) @(negedge clk);
    if (test_name == "age") test_age();
    else test_stall();
    if (hold_back_off) $display("run with the hold-back off");
    if (steps_off) $display("run with the age steps off");
    if (held_stuck) $display("run with the age steps held back throughout");
    if (errors == 0) $display("BANK STALL PASS");
    else $display("BANK STALL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
