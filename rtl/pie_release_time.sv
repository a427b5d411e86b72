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
// the start of the next cycle, so the late signal drives flops only.
module pie_release_time (
  input  logic        clk,
  input  logic        reset,
  input  logic [39:0] tod,
  input  logic [3:0]  request,
  input  logic [3:0]  grant,
  input  logic [3:0]  backlog,
  input  logic [3:0]  clear_ahead,
  input  logic        credits_spare,
  output logic [39:0] release_base,
  output logic [39:0] release_base_next,
  output logic [39:0] release_base_second,
  output logic [23:0] release_base_clear,
  output logic        clear_deep,
  output logic [8:0]  clear_slack,
  output logic [23:0] release_before,
  output logic        catch_up,
  output logic        advance,
  output logic        lagging
);

  localparam logic [39:0] DELAY = 40'd64;
  localparam logic [39:0] JUMP  = 40'd64;
  localparam logic [39:0] CLEAR = 40'd128;

  logic        reset_q;
  logic        advanced;
  logic [39:0] tod_base;
  logic [39:0] tod_clear;

  // time of day less 64 on the scale of the values, and less 192 for the clear mark
  always_ff @(posedge clk) begin
    reset_q   <= reset;
    advanced  <= advance & ~reset_q;
    tod_base  <= reset_q ? '0 - DELAY : tod - DELAY + 40'd1;
    tod_clear <= reset_q ? '0 - DELAY - CLEAR : tod - DELAY - CLEAR + 40'd1;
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
  // mark T + 128 in the cycle before, and clear_deep says that the time of day was at least
  // that far ahead. T has risen by at most 64 since, so a jump to T + 64 still makes nothing
  // due and stays behind the time of day. The release units also get the lag less 128,
  // registered and saturated, to bound what an idle tap can still deliver.
  logic [39:0] clear_lead;
  logic        jump;

  assign clear_lead = tod_clear - release_base;
  assign jump       = &clear_ahead & clear_deep;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      time_held     <= '0 - DELAY;
      next_held     <= 40'd1 - DELAY;
      second_held   <= 40'd2 - DELAY;
      clear_held    <= 24'(CLEAR - DELAY);
      lagging_held  <= 1'b0;
      clear_deep    <= 1'b0;
    end else begin
      time_held     <= release_base;
      next_held     <= release_base_next;
      second_held   <= release_base_second;
      clear_held    <= release_base_clear;
      lagging_held  <= 1'b1;
      clear_deep    <= ~clear_lead[39];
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
    clear_slack    <= |clear_lead[38:9] ? 9'h1ff : clear_lead[8:0];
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
      assert (tod_base == tod - DELAY && tod_clear == tod - DELAY - CLEAR);
      assert (!lag[39]);
      assert (lagging == (lag != '0));
      assert (release_base_next == release_base + 40'd1
              && release_base_second == release_base + 40'd2
              && release_base_clear == 24'(release_base + CLEAR));
      assert (step <= 40'd2 || step == JUMP);
    end
  end

endmodule
