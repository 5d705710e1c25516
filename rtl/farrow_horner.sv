// Horner evaluation of the Farrow branches in mu, then rounding to the 14-bit output.
module farrow_horner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] branch0,
  input  logic signed [19:0] branch1,
  input  logic signed [19:0] branch2,
  input  logic signed [19:0] branch3,
  input  logic [14:0]        mu,
  output logic signed [13:0] corrected
);

  // Each step multiplies in one stage and adds in the next, so mu and the
  // branch sums still to be added travel along with the step.
  logic signed [15:0] mu_factor;
  logic signed [35:0] product3;
  logic signed [36:0] product2;
  logic signed [37:0] product1;
  logic signed [19:0] scaled3;
  logic signed [20:0] scaled2;
  logic signed [21:0] scaled1;
  logic signed [20:0] value2;
  logic signed [21:0] value1;
  logic signed [22:0] value0;
  logic signed [23:0] rounded;
  logic signed [21:0] shifted;
  logic [14:0]        mu_stage [4];
  logic signed [19:0] branch2_stage;
  logic signed [19:0] branch1_stage [3];
  logic signed [19:0] branch0_stage [5];

  // OPERAND PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_stage <= '{default: '0};
      branch2_stage <= '0;
      branch1_stage <= '{default: '0};
      branch0_stage <= '{default: '0};
    end else begin
      mu_stage[0] <= mu;
      for (int i = 1; i < 4; i++) begin
        mu_stage[i] <= mu_stage[i - 1];
      end
      branch2_stage <= branch2;
      branch1_stage[0] <= branch1;
      for (int i = 1; i < 3; i++) begin
        branch1_stage[i] <= branch1_stage[i - 1];
      end
      branch0_stage[0] <= branch0;
      for (int i = 1; i < 5; i++) begin
        branch0_stage[i] <= branch0_stage[i - 1];
      end
    end
  end

  // STEP 3: c3 mu + c2
  assign mu_factor = $signed({1'b0, mu});
  assign product3 = branch3 * mu_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled3 <= '0;
      value2 <= '0;
    end else begin
      scaled3 <= 20'(product3 >>> 15);
      value2 <= 21'(scaled3) + 21'(branch2_stage);
    end
  end

  // STEP 2: v2 mu + c1
  assign product2 = value2 * $signed({1'b0, mu_stage[1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled2 <= '0;
      value1 <= '0;
    end else begin
      scaled2 <= 21'(product2 >>> 15);
      value1 <= 22'(scaled2) + 22'(branch1_stage[2]);
    end
  end

  // STEP 1: v1 mu + c0
  assign product1 = value1 * $signed({1'b0, mu_stage[3]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled1 <= '0;
      value0 <= '0;
    end else begin
      scaled1 <= 22'(product1 >>> 15);
      value0 <= 23'(scaled1) + 23'(branch0_stage[4]);
    end
  end

  // ROUND AND SATURATE
  assign rounded = 24'(value0) + 24'sd2;
  assign shifted = 22'(rounded >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
    end else if (shifted > 22'sd8191) begin
      corrected <= 14'sd8191;
    end else if (shifted < -22'sd8192) begin
      corrected <= -14'sd8192;
    end else begin
      corrected <= shifted[13:0];
    end
  end

endmodule
