// Crossbar. Each requesting tap is granted against its bank's queue credits in tap order,
// and the release registers are registered once more as the broadcast to every bank. A
// credit leaves with each grant and comes back with the bank's credit_return pulse. The
// broadcast carries each bank's own slot hits, decoded ahead of the register, because the
// hits open the bank's queue clock gates and the compare did not fit after it.
//
// We keep each bank's credits as a thermometer code (bit k set while more than k credits
// are left), so a grant reads one bit and the update is a shift. The update does not wait
// for the grants: a bank grants exactly min(credits, requests to it) in a cycle.

module pie_crossbar #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [3:0]           request,
  input  logic [15:0]          request_bank,
  output logic [3:0]           grant,
  output logic                 credits_spare,

  input  logic [3:0]           in_valid,
  input  logic [15:0]          in_bank,
  input  logic [455:0]         in_desc,
  output logic [NUM_BANKS*4-1:0] bcast_hit,
  output logic [455:0]         bcast_desc,

  input  logic [NUM_BANKS-1:0] credit_return
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  logic [NUM_BANKS-1:0][QUEUE_DEPTH-1:0] credit;

  // bank of each request
  logic [3:0][NUM_BANKS-1:0] wants;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        wants[i][b] = request[i] && request_bank[i*4 +: 4] == 4'(b);
      end
    end
  end

  // grant in tap order
  // A lower tap refused for the same bank means this tap is refused too, so counting
  // every lower request to the bank gives the same result as counting the grants.
  logic [3:0][3:0] room;
  logic [3:0][1:0] ahead;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      room[i] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        room[i] |= {4{wants[i][b]}} & credit[b][3:0];
      end

      ahead[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (request[j] && request_bank[j*4 +: 4] == request_bank[i*4 +: 4]) begin
          ahead[i] = ahead[i] + 2'd1;
        end
      end

      grant[i] = room[i][ahead[i]];
    end
  end

  // credits
  logic [NUM_BANKS-1:0][2:0] asked;
  logic [NUM_BANKS-1:0][QUEUE_DEPTH-1:0] left;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      asked[b] = '0;
      for (int i = 0; i < 4; i++) begin
        asked[b] = asked[b] + 3'(wants[i][b]);
      end
      left[b] = credit[b] >> asked[b];
    end
  end

  // A bank with eight credits now keeps at least four after this cycle's grants, so it
  // cannot refuse any of the four taps in the next cycle. The test reads only the credit
  // registers, which keeps it early.
  always_comb begin
    credits_spare = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits_spare &= credit[b][7];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit <= '1;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit[b] <= credit_return[b] ? {left[b][QUEUE_DEPTH-2:0], 1'b1} : left[b];
      end
    end
  end

  // broadcast register
  logic [NUM_BANKS*4-1:0] in_hit;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        in_hit[b*4 + i] = in_valid[i] && in_bank[i*4 +: 4] == 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bcast_hit <= '0;
    end else begin
      bcast_hit <= in_hit;
    end
  end

  always_ff @(posedge clk) begin
    bcast_desc <= in_desc;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!(credit_return[b] && credit[b][QUEUE_DEPTH-1]));
      end
    end
  end

endmodule
