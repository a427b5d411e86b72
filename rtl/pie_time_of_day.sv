// Free-running time-of-day counter and its Gray copy
module pie_time_of_day (
  input  logic        clk,
  input  logic        reset,
  output logic [39:0] tod,
  output logic [39:0] tod_gray
);

  logic reset_q;

  // The count has no load. Stamps, release and ageing all run on it, and its Gray bus into
  // the taps must change by one step at a time, so a load only moves the adjustment that
  // the register block adds where absolute time is reported.
  always_ff @(posedge clk) begin
    reset_q <= reset;

    if (reset_q)
      tod <= '0;
    else
      tod <= tod + 40'd1;

    tod_gray <= tod ^ (tod >> 1);
  end

endmodule
