// Release time shared by the four release units. It runs with the time of day while every
// due head is granted, stands still while a due head is refused or a tap holds a second due
// entry, and afterwards steps by two until it is back on the time of day. It jumps by 64
// when no tap can still release anything in the next 64 release times, which crosses the
// stretch that a long stall leaves empty. The values are kept 64 below the release time,
// where stamp - offset of a due entry lies, so each tap adds its offset as a plain
// eight-bit number.
//
// The advance depends on the grants and arrives late. Each value is therefore held twice,
// as it stands and as it would be after a step, and the registered advance picks one at
// the start of the next cycle, so the late signal drives flops only. The release units get
// both values of each pair and pick with their own copy of the advance.
module pie_release_time (
  input  logic             clk,
  input  logic             reset,
  input  logic [39:0]      tod,
  input  logic [3:0]       request,
  input  logic [3:0]       grant,
  input  logic [3:0]       backlog,
  input  logic [3:0]       clear_ahead,
  input  logic             credits_spare,
  output logic [1:0][39:0] base_pair,
  output logic [1:0][39:0] next_pair,
  output logic [1:0][39:0] second_pair,
  output logic [1:0][23:0] clear_pair,
  output logic             clear_deep,
  output logic [8:0]       clear_slack,
  output logic [23:0]      release_before,
  output logic             catch_up,
  output logic             advance,
  output logic             lagging
);

  localparam logic [39:0] DELAY = 40'd64;
  localparam logic [39:0] JUMP  = 40'd64;
  localparam logic [39:0] CLEAR = 40'd128;
  localparam logic [39:0] DEEP  = 40'd192;

  logic        reset_q;
  logic        advanced;
  logic [39:0] tod_base;
  logic [39:0] tod_clear;

  // time of day less 64 on the scale of the values, and less 192 more for the lag test
  always_ff @(posedge clk) begin
    reset_q   <= reset;
    advanced  <= advance & ~reset_q;
    tod_base  <= reset_q ? '0 - DELAY : tod - DELAY + 40'd1;
    tod_clear <= reset_q ? '0 - DELAY - DEEP : tod - DELAY - DEEP + 40'd1;
  end

  // values as they stand and after a step
  logic [39:0] time_held;
  logic [39:0] time_stepped;
  logic [39:0] next_held;
  logic [39:0] next_stepped;
  logic [39:0] second_held;
  logic [39:0] second_stepped;
  logic [23:0] clear_held;
  logic [23:0] clear_stepped;
  logic        lagging_held;
  logic        lagging_stepped;
  logic [39:0] release_base;
  logic [39:0] release_base_next;
  logic [39:0] release_base_second;
  logic [23:0] release_base_clear;

  assign base_pair   = {time_stepped, time_held};
  assign next_pair   = {next_stepped, next_held};
  assign second_pair = {second_stepped, second_held};
  assign clear_pair  = {clear_stepped, clear_held};

  assign release_base        = advanced ? time_stepped : time_held;
  assign release_base_next   = advanced ? next_stepped : next_held;
  assign release_base_second = advanced ? second_stepped : second_held;
  assign release_base_clear  = advanced ? clear_stepped : clear_held;
  assign lagging             = advanced ? lagging_stepped : lagging_held;

  // A step of two makes two release times due at once. It is taken only while every bank
  // keeps four credits, so the older of the two can never be refused next to a granted
  // descriptor of the newer one.
  assign catch_up = lagging & credits_spare;
  assign advance  = ~|(request & ~grant) & ~|backlog;

  // The release units set clear_ahead when their lowest possible R lay above the clear
  // mark T + 128 in the cycle before, and T has risen by at most 64 since, so a jump to
  // T + 64 makes nothing due. The lag test is taken in two halves over two cycles, so
  // clear_deep says that the time of day led T by at least 192 two cycles before. T has
  // risen by at most 128 since, and the jump adds 64, so T stays behind the time of day.
  // The release units also get that lag less 192, saturated, to bound what an idle tap can
  // still deliver.
  logic [20:0] lead_low;
  logic [19:0] lead_low_q;
  logic        lead_borrow;
  logic [19:0] tod_high;
  logic [19:0] base_high;
  logic [20:0] lead_high;
  logic        jump;

  assign lead_low  = {1'b0, tod_clear[19:0]} - {1'b0, release_base[19:0]};
  assign lead_high = {1'b0, tod_high} - {1'b0, base_high} - 21'(lead_borrow);
  assign jump      = &clear_ahead & clear_deep;

  always_ff @(posedge clk) begin
    lead_low_q  <= lead_low[19:0];
    lead_borrow <= lead_low[20];
    tod_high    <= tod_clear[39:20];
    base_high   <= release_base[39:20];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      time_held     <= '0 - DELAY;
      next_held     <= 40'd1 - DELAY;
      second_held   <= 40'd2 - DELAY;
      clear_held    <= 24'(CLEAR - DELAY);
      lagging_held  <= 1'b0;
      clear_deep    <= 1'b0;
      clear_slack   <= '0;
    end else begin
      time_held     <= release_base;
      next_held     <= release_base_next;
      second_held   <= release_base_second;
      clear_held    <= release_base_clear;
      lagging_held  <= 1'b1;
      clear_deep    <= ~lead_high[19];
      clear_slack   <= |{lead_high[18:0], lead_low_q[19:9]} ? 9'h1ff : lead_low_q[8:0];
    end

    if (jump) begin
      time_stepped    <= release_base + JUMP;
      next_stepped    <= release_base_next + JUMP;
      second_stepped  <= release_base_second + JUMP;
      clear_stepped   <= release_base_clear + 24'(JUMP);
      lagging_stepped <= 1'b1;
    end else if (catch_up) begin
      time_stepped    <= release_base_second;
      next_stepped    <= release_base_second + 40'd1;
      second_stepped  <= release_base_second + 40'd2;
      clear_stepped   <= release_base_clear + 24'd2;
      lagging_stepped <= release_base_next != tod_base;
    end else begin
      time_stepped    <= release_base_next;
      next_stepped    <= release_base_second;
      second_stepped  <= release_base_second + 40'd1;
      clear_stepped   <= release_base_clear + 24'd1;
      lagging_stepped <= lagging;
    end

    release_before <= release_base[23:0] + 24'(DELAY);
  end

  // checks, armed by the first reset
  logic [39:0] lag;
  logic [39:0] base_last;
  logic [39:0] step;
  logic        armed;

  assign lag  = tod - release_base - DELAY;
  assign step = release_base - base_last;

  always_ff @(posedge clk) begin
    armed     <= armed | reset_q;
    base_last <= release_base;
    if (armed && !reset_q) begin
      assert (tod_base == tod - DELAY && tod_clear == tod - DELAY - DEEP);
      assert (!lag[39]);
      assert (lagging == (lag != '0));
      assert (release_base_next == release_base + 40'd1
              && release_base_second == release_base + 40'd2
              && release_base_clear == 24'(release_base + CLEAR));
      assert (step <= 40'd2 || step == JUMP);
    end
  end

endmodule
