// Record builder. Each cycle we take the heads of up to two bank record FIFOs, in
// round-robin order from a moving start bank, into the select register, and pack them into
// one beat of the output register. A single waiting record goes out alone, with the upper
// half of rec_tkeep low. A holding register beside the output register takes the select
// register's beat under backpressure, so the pops to the banks come from registered state.

module pie_record_builder #(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic [NUM_BANKS-1:0]     record_valid,
  input  logic [NUM_BANKS*128-1:0] record,
  output logic [NUM_BANKS-1:0]     record_pop,
  input  logic [23:0]              tod_adjustment,

  output logic                     rec_tvalid,
  input  logic                     rec_tready,
  output logic [255:0]             rec_tdata,
  output logic [31:0]              rec_tkeep,
  output logic [1:0]               records_sent
);

  localparam int ORDER_WIDTH = 2 * NUM_BANKS;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // round-robin order
  logic [NUM_BANKS-1:0]   start_mask;
  logic [ORDER_WIDTH-1:0] order;

  // Banks from the start bank upwards fill the lower half and the rest the upper half, so
  // every bank appears once and the bit order is the round-robin order.
  assign order = {record_valid & ~start_mask, record_valid & start_mask};

  // prefix counts, saturating at two
  logic [ORDER_WIDTH-1:0] one_through;
  logic [ORDER_WIDTH-1:0] two_through;
  logic [ORDER_WIDTH-1:0] one_below;
  logic [ORDER_WIDTH-1:0] two_below;

  always_comb begin
    logic [ORDER_WIDTH-1:0] one;
    logic [ORDER_WIDTH-1:0] two;
    logic [ORDER_WIDTH-1:0] one_next;
    logic [ORDER_WIDTH-1:0] two_next;
    one = order;
    two = '0;
    for (int span = 1; span < ORDER_WIDTH; span = span * 2) begin
      one_next = one;
      two_next = two;
      for (int k = span; k < ORDER_WIDTH; k++) begin
        one_next[k] = one[k] | one[k-span];
        two_next[k] = two[k] | two[k-span] | (one[k] & one[k-span]);
      end
      one = one_next;
      two = two_next;
    end
    one_through = one;
    two_through = two;
  end

  assign one_below = {one_through[ORDER_WIDTH-2:0], 1'b0};
  assign two_below = {two_through[ORDER_WIDTH-2:0], 1'b0};

  // first and second picks
  logic [ORDER_WIDTH-1:0] first_order;
  logic [ORDER_WIDTH-1:0] second_order;
  logic [NUM_BANKS-1:0]   first;
  logic [NUM_BANKS-1:0]   second;
  logic                   has_first;
  logic                   has_second;

  assign first_order  = order & ~one_below;
  assign second_order = order & one_below & ~two_below;
  assign first        = first_order[NUM_BANKS-1:0] | first_order[ORDER_WIDTH-1:NUM_BANKS];
  assign second       = second_order[NUM_BANKS-1:0] | second_order[ORDER_WIDTH-1:NUM_BANKS];
  assign has_first    = |record_valid;
  assign has_second   = two_through[ORDER_WIDTH-1];

  // next start bank
  logic [ORDER_WIDTH-1:0] after_last;
  logic [NUM_BANKS-1:0]   next_mask;

  assign after_last = has_second ? two_below : one_below;
  assign next_mask  = after_last[NUM_BANKS] ? after_last[NUM_BANKS-1:0]
                                            : after_last[ORDER_WIDTH-1:NUM_BANKS];

  // record multiplexers
  logic [127:0] first_record;
  logic [127:0] second_record;

  always_comb begin
    first_record  = '0;
    second_record = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_record  = first_record | (record[b*128 +: 128] & {128{first[b]}});
      second_record = second_record | (record[b*128 +: 128] & {128{second[b]}});
    end
  end

  // stage moves
  logic select_valid;
  logic select_two;
  logic hold_valid;
  logic hold_two;
  logic output_two;
  logic select_load;
  logic output_load;

  // The select register is free unless the output and holding registers are both full, which
  // keeps rec_tready off the pops and the bank FIFO pointers.
  assign select_load = ~select_valid | ~rec_tvalid | ~hold_valid;
  assign output_load = ~rec_tvalid | rec_tready;
  assign record_pop  = (first | second) & {NUM_BANKS{select_load & ~reset_q}};

  // select register
  logic [127:0] select_first;
  logic [127:0] select_second;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      select_valid <= 1'b0;
      select_two   <= 1'b0;
      start_mask   <= '1;
    end else if (select_load) begin
      select_valid <= has_first;
      select_two   <= has_second;
      if (has_first) begin
        start_mask <= next_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_first  <= first_record;
      select_second <= second_record;
    end
  end

  // holding register
  logic [255:0] hold_data;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= rec_tvalid & ~rec_tready & (hold_valid | select_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_data <= {select_second, select_first};
      hold_two  <= select_two;
    end
  end

  // stamps in the reported time base
  // The banks carry release stamps on the free-running count, and we add the time-of-day
  // adjustment as a beat enters the output register, so a beat that waited in the holding
  // register still takes the current base. Each register gets its own adders ahead of the
  // multiplexer, which keeps the high-fanout select off the carry chains.
  logic [23:0] adjustment;
  logic [23:0] select_first_stamp;
  logic [23:0] select_second_stamp;
  logic [23:0] hold_first_stamp;
  logic [23:0] hold_second_stamp;

  always_ff @(posedge clk) begin
    adjustment <= tod_adjustment;
  end

  assign select_first_stamp  = select_first[127:104] + adjustment;
  assign select_second_stamp = select_second[127:104] + adjustment;
  assign hold_first_stamp    = hold_data[127:104] + adjustment;
  assign hold_second_stamp   = hold_data[255:232] + adjustment;

  // output register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      rec_tvalid <= 1'b0;
    end else if (output_load) begin
      rec_tvalid <= hold_valid | select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_two <= hold_valid ? hold_two : select_two;
      rec_tdata  <= hold_valid
        ? {hold_second_stamp, hold_data[231:128], hold_first_stamp, hold_data[103:0]}
        : {select_second_stamp, select_second[103:0], select_first_stamp, select_first[103:0]};
    end
  end

  assign rec_tkeep    = {{16{output_two}}, 16'hffff};
  assign records_sent = (rec_tvalid & rec_tready) ? (output_two ? 2'd2 : 2'd1) : 2'd0;

endmodule
