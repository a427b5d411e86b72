// The tap writes its entries into two 64-word register files on its own clock and the
// release unit reads them on the core clock. Both pointers and the tap's drop count cross as
// Gray codes. A reset on either side starts a handshake of four synchronized bits that keeps
// both sides in clear until each has seen the other, and the pointers and the drop count are
// zeroed only while the other side is known to be in clear as well.
module pie_elastic_buffer (
  input  logic         tap_clk,
  input  logic         tap_reset,
  input  logic         write_valid,
  input  logic [127:0] write_entry,
  output logic         tap_clear,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_hold,
  output logic         core_clear,
  output logic         available,
  input  logic         read_enable,
  output logic [127:0] read_data,
  output logic [7:0]   drop_gray
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // handshake crossings
  logic tap_request;
  logic core_request;
  logic core_acknowledge;
  logic tap_acknowledge;
  logic core_acknowledge_at_tap;
  logic tap_acknowledge_at_core;

  pie_sync #(.WIDTH(1)) tap_request_sync (
    .clk (core_clk),
    .d   (tap_request),
    .q   (core_acknowledge)
  );

  pie_sync #(.WIDTH(1)) core_request_sync (
    .clk (tap_clk),
    .d   (core_request),
    .q   (tap_acknowledge)
  );

  pie_sync #(.WIDTH(1)) core_acknowledge_sync (
    .clk (tap_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_at_tap)
  );

  pie_sync #(.WIDTH(1)) tap_acknowledge_sync (
    .clk (core_clk),
    .d   (tap_acknowledge),
    .q   (tap_acknowledge_at_core)
  );

  // pointer and drop count crossings
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] write_gray_at_core;
  logic [6:0] read_gray_at_tap;
  logic [7:0] drop_gray_at_tap;

  pie_sync #(.WIDTH(7)) write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_at_core)
  );

  pie_sync #(.WIDTH(7)) read_pointer_sync (
    .clk (tap_clk),
    .d   (read_gray),
    .q   (read_gray_at_tap)
  );

  pie_sync #(.WIDTH(8)) drop_count_sync (
    .clk (core_clk),
    .d   (drop_gray_at_tap),
    .q   (drop_gray)
  );

  // tap side handshake
  // Each request drops one cycle after its side has seen the acknowledge, so the zeroed
  // pointer is launched one cycle of its own clock ahead of it. That lead only equals the
  // crossing bound, and the two synchronizers can still take them a cycle apart, so each side
  // stays in clear for one more cycle after it sees the other side's request fall.
  logic tap_reset_q;
  logic tap_seen_acknowledge;
  logic tap_acknowledge_last;
  logic tap_zero;

  always_ff @(posedge tap_clk) begin
    tap_reset_q          <= tap_reset;
    tap_seen_acknowledge <= core_acknowledge_at_tap;
    tap_acknowledge_last <= tap_acknowledge;

    if (tap_reset_q)
      tap_request <= 1'b1;
    else if (tap_seen_acknowledge)
      tap_request <= 1'b0;
  end

  assign tap_clear = tap_request | core_acknowledge_at_tap | tap_acknowledge
                   | tap_acknowledge_last;
  assign tap_zero  = tap_clear & (core_acknowledge_at_tap | tap_acknowledge);

  // write side
  logic [6:0] write_pointer;
  logic [7:0] drop_count;
  logic       full;
  logic       write;
  logic       drop;
  logic [6:0] write_pointer_next;
  logic [7:0] drop_count_next;

  assign full  = write_gray == {~read_gray_at_tap[6:5], read_gray_at_tap[4:0]};
  assign write = write_valid & ~full & ~tap_clear;
  assign drop  = write_valid & full & ~tap_clear;

  assign write_pointer_next = write_pointer + 7'(write);
  assign drop_count_next    = drop_count + 8'(drop);

  always_ff @(posedge tap_clk)
    if (tap_zero) begin
      write_pointer    <= '0;
      write_gray       <= '0;
      drop_count       <= '0;
      drop_gray_at_tap <= '0;
    end else begin
      write_pointer    <= write_pointer_next;
      write_gray       <= 7'(to_gray({1'b0, write_pointer_next}));
      drop_count       <= drop_count_next;
      drop_gray_at_tap <= to_gray(drop_count_next);
    end

  // core side handshake
  logic core_reset_q;
  logic core_seen_acknowledge;
  logic core_acknowledge_last;
  logic core_zero;

  always_ff @(posedge core_clk) begin
    core_reset_q          <= core_reset;
    core_seen_acknowledge <= tap_acknowledge_at_core;
    core_acknowledge_last <= core_acknowledge;

    if (core_reset_q | core_hold)
      core_request <= 1'b1;
    else if (core_seen_acknowledge)
      core_request <= 1'b0;
  end

  assign core_clear = core_request | tap_acknowledge_at_core | core_acknowledge
                    | core_acknowledge_last;
  assign core_zero  = core_clear & (tap_acknowledge_at_core | core_acknowledge);

  // read side
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic       read;

  assign available         = ~core_clear & (write_gray_at_core != read_gray);
  assign read              = read_enable & available;
  assign read_pointer_next = read_pointer + 7'(read);

  always_ff @(posedge core_clk)
    if (core_zero) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= 7'(to_gray({1'b0, read_pointer_next}));
    end

  // storage
  pie_sram_2c_64x64 low_memory (
    .write_clk     (tap_clk),
    .write_enable  (write),
    .write_address (write_pointer[5:0]),
    .write_data    (write_entry[63:0]),
    .read_clk      (core_clk),
    .read_enable   (read),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data[63:0])
  );

  pie_sram_2c_64x64 high_memory (
    .write_clk     (tap_clk),
    .write_enable  (write),
    .write_address (write_pointer[5:0]),
    .write_data    (write_entry[127:64]),
    .read_clk      (core_clk),
    .read_enable   (read),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data[127:64])
  );

  // checks
  // Out of clear the write pointer seen by the core moves at most one step per core cycle.
  // The read pointer seen by the tap never moves back and never passes the tap's write
  // pointer; it can move by any number of entries in one tap cycle, since the core goes on
  // reading while the tap clock stops. A step outside that range means that a zeroed
  // pointer arrived out of clear.
  logic [6:0] write_gray_last;
  logic [6:0] read_gray_last;

  always_ff @(posedge core_clk) begin
    write_gray_last <= write_gray_at_core;
    if (!core_reset_q) begin
      assert (!read_enable || available);
      if (core_clear) begin
        assert (!available);
      end else begin
        assert (7'(to_binary(write_gray_at_core) - to_binary(write_gray_last)) <= 7'd1);
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    read_gray_last <= read_gray_at_tap;
    if (!tap_reset_q && !tap_clear)
      assert (7'(to_binary(read_gray_at_tap) - to_binary(read_gray_last))
              <= 7'(write_pointer - 7'(to_binary(read_gray_last))));
  end

endmodule
