// Step pipeline register
module zru_step_register #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst_n,
  input  logic             data_load,

  input  logic             in_valid,
  input  logic [3:0]       in_block,
  input  logic             in_bank,
  input  logic [5:0]       in_base,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_eot,
  input  logic             in_raw,
  input  logic             in_flag,
  input  logic [2:0]       in_func,
  input  logic [LANES-1:0] in_lane_enable,
  input  logic [LANES-1:0] in_lane_cover,

  output logic             out_valid,
  output logic [3:0]       out_block,
  output logic             out_bank,
  output logic [5:0]       out_base,
  output logic             out_first,
  output logic             out_last,
  output logic             out_eot,
  output logic             out_raw,
  output logic             out_flag,
  output logic [2:0]       out_func,
  output logic [LANES-1:0] out_lane_enable,
  output logic [LANES-1:0] out_lane_cover
);

  // step control, every step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane_enable <= '0;
      out_lane_cover <= '0;
    end else begin
      out_valid <= in_valid;
      out_lane_enable <= in_lane_enable;
      out_lane_cover <= in_lane_cover;
    end
  end

  always_ff @(posedge clk) begin
    out_block <= in_block;
    out_bank <= in_bank;
    out_first <= in_first;
    out_last <= in_last;
    out_eot <= in_eot;
    out_raw <= in_raw;
    out_flag <= in_flag;
  end

  // sample data, only for steps that evaluate
  always_ff @(posedge data_clk) begin
    if (data_load) begin
      out_base <= in_base;
      out_func <= in_func;
    end
  end

endmodule
