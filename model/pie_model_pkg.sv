// Reference model of the signature, bank hash and join
package pie_model_pkg;

  localparam int unsigned TABLE_ENTRIES = 256;
  localparam logic [22:0] WINDOW_RESET = 23'h10_0000;

  // Signature and hashes

  function automatic logic [31:0] pie_signature(input logic [127:0] desc);
    logic [23:0] qp;
    logic [23:0] psn;
    logic [31:0] icrc;
    qp = desc[55:32];
    psn = desc[79:56];
    icrc = desc[127:96];
    return icrc ^ {psn[23:0], psn[23:16]} ^ {qp[15:0], qp[23:8]};
  endfunction

  function automatic int unsigned pie_bank(input logic [31:0] sig, input int unsigned num_banks);
    logic [19:0] product;
    product = 20'(sig[15:0]) * 20'(num_banks);
    return int'(product[19:16]);
  endfunction

  function automatic logic [7:0] pie_index(input logic [31:0] sig);
    return sig[23:16];
  endfunction

  // Time-of-day Gray code

  function automatic logic [39:0] pie_gray(input logic [39:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [39:0] pie_binary(input logic [39:0] gray);
    logic [39:0] value;
    value[39] = gray[39];
    for (int bit_index = 38; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // Join table
  //
  // The model joins descriptors in release order and never runs the background sweep,
  // because sweep timing depends on queue occupancy. Matches, inserts and evictions are
  // exact. An entry that the sweep retires is still counted here, as expired_on_insert,
  // when a later descriptor lands on it, and never if none does, so the hardware's expired
  // count (sweep retirements plus expiries found on insert) can be higher. The sweep takes
  // age from the release time its bank has reached, not from the time of day, so it never
  // retires an entry that a descriptor held back by a stall or a refused head would still
  // find live, and its margin of 256 above the window covers the lateness of every offset
  // that the register holds. The model keeps no hold state
  // either. A hold runs out only at a flush, a core reset, or the third age step after the
  // entry's write, and an age step takes 5,242,880 cycles of the release time, far longer
  // than any run.

  typedef struct {
    bit valid;
    logic [31:0] tag;
    logic [55:0] flow;
    logic [1:0] last_tap;
    logic [23:0] last_stamp;
    logic [7:0] hop;
    longint unsigned generation;
  } pie_entry_t;

  class pie_join_model;
    int unsigned bank_count;
    logic [22:0] window_limit;
    longint unsigned generation;
    pie_entry_t table_entries[];

    // join and matches are SystemVerilog keywords, so both names are escaped (callers
    // write model.\join (...) and model.\matches ).
    longint unsigned \matches ;
    longint unsigned inserts;
    longint unsigned evictions;
    longint unsigned expired_on_insert;

    function new(int unsigned num_banks);
      if (num_banks < 6 || num_banks > 12) begin
        $fatal(1, "pie_join_model: NUM_BANKS %0d outside 6..12", num_banks);
      end
      bank_count = num_banks;
      table_entries = new[num_banks * TABLE_ENTRIES];
      reset();
    endfunction

    // A core reset also returns the WINDOW register to its reset value.
    function void reset();
      foreach (table_entries[position]) begin
        table_entries[position].valid = 1'b0;
        table_entries[position].tag = '0;
        table_entries[position].flow = '0;
        table_entries[position].last_tap = '0;
        table_entries[position].last_stamp = '0;
        table_entries[position].hop = '0;
        table_entries[position].generation = 0;
      end
      window_limit = WINDOW_RESET;
      generation = 0;
      \matches = 0;
      inserts = 0;
      evictions = 0;
      expired_on_insert = 0;
    endfunction

    function void set_window(int unsigned window);
      window_limit = window[22:0];
    endfunction

    // Every flush write is taken, and it runs out the hold of every entry at once. The
    // generation never repeats, so no entry from before a flush is live again, even when
    // four flushes bring the 2-bit epoch back to its value.
    function void flush();
      generation++;
    endfunction

    function bit \join (input logic [31:0] sig, input logic [55:0] flow,
                      input logic [23:0] release_stamp, input logic [1:0] tap,
                      output logic [127:0] record);
      int unsigned bank;
      int unsigned position;
      pie_entry_t entry;
      logic [23:0] age;
      bit live;
      bit match;
      logic [7:0] hop_next;

      bank = pie_bank(sig, bank_count);
      position = bank * TABLE_ENTRIES + int'(pie_index(sig));
      entry = table_entries[position];

      // Entry state
      age = release_stamp - entry.last_stamp;
      live = entry.valid && entry.generation == generation && age <= 24'(window_limit);
      match = live && entry.tag == sig;
      hop_next = (entry.hop == 8'd255) ? 8'd255 : entry.hop + 8'd1;

      // Record
      record = '0;
      if (match) begin
        record[55:0] = flow;
        record[63:56] = hop_next;
        record[65:64] = entry.last_tap;
        record[67:66] = tap;
        record[71:68] = 4'(bank);
        record[103:80] = age;
        record[127:104] = release_stamp;
        \matches ++;
      end else begin
        inserts++;
        if (live) begin
          evictions++;
        end else if (entry.valid) begin
          expired_on_insert++;
        end
      end

      // Write back
      table_entries[position].valid = 1'b1;
      table_entries[position].tag = sig;
      table_entries[position].flow = flow;
      table_entries[position].last_tap = tap;
      table_entries[position].last_stamp = release_stamp;
      table_entries[position].hop = match ? hop_next : 8'd0;
      table_entries[position].generation = generation;

      return match;
    endfunction
  endclass

endpackage
