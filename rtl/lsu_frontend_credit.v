// Front-end tags and credits

module lsu_frontend_credit (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       advance,
  input  wire [3:0] credit,
  input  wire       ack_valid,
  output wire       ready,
  output wire [4:0] tag
);

  reg [3:0]  credit_pulse;
  reg        ack_pulse;
  reg [2:0]  count0;
  reg [2:0]  count1;
  reg [2:0]  count2;
  reg [2:0]  count3;
  reg [5:0]  issued;
  reg [5:0]  freed;

  wire [2:0] count0_hold;
  wire [2:0] count1_hold;
  wire [2:0] count2_hold;
  wire [2:0] count3_hold;
  wire [2:0] count0_send;
  wire [2:0] count1_send;
  wire [2:0] count2_send;
  wire [2:0] count3_send;
  wire [5:0] issue_flip;
  wire       all_in_flight;
  wire [3:0] has_credit;
  wire       tag_free;

  // Register the returns at the pins
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 4'd0;
      ack_pulse <= 1'b0;
    end else begin
      credit_pulse <= credit;
      ack_pulse <= ack_valid;
    end
  end

  // Count a returning credit at once, so the slice loop stays four cycles long
  assign has_credit[0] = (count0 != 3'd0) | credit_pulse[0];
  assign has_credit[1] = (count1 != 3'd0) | credit_pulse[1];
  assign has_credit[2] = (count2 != 3'd0) | credit_pulse[2];
  assign has_credit[3] = (count3 != 3'd0) | credit_pulse[3];

  // Count tags as issue and free pointers; all 32 are out when they differ by exactly 32
  assign all_in_flight = (issued[5] != freed[5]) & (issued[4:0] == freed[4:0]);
  assign tag_free = ~all_in_flight | ack_pulse;

  assign ready = (&has_credit) & tag_free;

  // Prepare both outcomes, so that advance only selects
  assign count0_hold = count0 + {2'd0, credit_pulse[0]};
  assign count1_hold = count1 + {2'd0, credit_pulse[1]};
  assign count2_hold = count2 + {2'd0, credit_pulse[2]};
  assign count3_hold = count3 + {2'd0, credit_pulse[3]};
  assign count0_send = count0_hold - 3'd1;
  assign count1_send = count1_hold - 3'd1;
  assign count2_send = count2_hold - 3'd1;
  assign count3_send = count3_hold - 3'd1;

  // Flip mask of the issue pointer, so that advance only gates it
  assign issue_flip = {&issued[4:0], &issued[3:0], &issued[2:0], &issued[1:0], issued[0], 1'b1};

  // Slice credits
  always @(posedge clk) begin
    if (!rst_n) begin
      count0 <= 3'd4;
      count1 <= 3'd4;
      count2 <= 3'd4;
      count3 <= 3'd4;
    end else begin
      count0 <= advance ? count0_send : count0_hold;
      count1 <= advance ? count1_send : count1_hold;
      count2 <= advance ? count2_send : count2_hold;
      count3 <= advance ? count3_send : count3_hold;
    end
  end

  // Tags in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= 6'd0;
      freed <= 6'd0;
    end else begin
      issued <= issued ^ ({6{advance}} & issue_flip);
      freed <= freed + {5'd0, ack_pulse};
    end
  end

  assign tag = issued[4:0];

endmodule
