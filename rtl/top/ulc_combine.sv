// Partial-sum adders

module ulc_combine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         psum_valid,
  input  logic         psum_first,
  input  logic [3:0]   psum_symbol,
  input  logic [1:0]   psum_layer,
  input  logic [255:0] psum_i,
  input  logic [255:0] psum_q,
  output logic         sum_valid,
  output logic         sum_first,
  output logic [3:0]   sum_symbol,
  output logic [1:0]   sum_layer,
  output logic [34:0]  sum_i,
  output logic [34:0]  sum_q
);

  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [6:0]        stage_control [STAGES];
  logic [32:0]       column_i [4];
  logic [32:0]       column_q [4];
  logic [32:0]       column2_delay_i;
  logic [32:0]       column2_delay_q;
  logic [32:0]       column3_delay_i [2];
  logic [32:0]       column3_delay_q [2];
  logic [33:0]       link1_i;
  logic [33:0]       link1_q;
  logic [34:0]       link2_i;
  logic [34:0]       link2_q;
  logic [34:0]       link3_i;
  logic [34:0]       link3_q;

  function automatic logic [32:0] add_partials(logic [31:0] south, logic [31:0] north);
    return {south[31], south} + {north[31], north};
  endfunction

  // Carry valid, first, symbol and layer along the chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], psum_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (psum_valid) begin
      stage_control[0] <= {psum_first, psum_symbol, psum_layer};
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_control[s] <= stage_control[s-1];
      end
    end
  end

  // Add north and south partial in each column
  always_ff @(posedge clk) begin
    if (psum_valid) begin
      for (int c = 0; c < 4; c++) begin
        column_i[c] <= add_partials(psum_i[32*c +: 32], psum_i[32*(c+4) +: 32]);
        column_q[c] <= add_partials(psum_q[32*c +: 32], psum_q[32*(c+4) +: 32]);
      end
    end
  end

  // Chain east, columns 2 and 3 waiting for the running sum
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      link1_i            <= {column_i[0][32], column_i[0]} + {column_i[1][32], column_i[1]};
      link1_q            <= {column_q[0][32], column_q[0]} + {column_q[1][32], column_q[1]};
      column2_delay_i    <= column_i[2];
      column2_delay_q    <= column_q[2];
      column3_delay_i[0] <= column_i[3];
      column3_delay_q[0] <= column_q[3];
    end
    if (stage_valid[1]) begin
      link2_i            <= {link1_i[33], link1_i} + {{2{column2_delay_i[32]}}, column2_delay_i};
      link2_q            <= {link1_q[33], link1_q} + {{2{column2_delay_q[32]}}, column2_delay_q};
      column3_delay_i[1] <= column3_delay_i[0];
      column3_delay_q[1] <= column3_delay_q[0];
    end
    if (stage_valid[2]) begin
      link3_i <= link2_i + {{2{column3_delay_i[1][32]}}, column3_delay_i[1]};
      link3_q <= link2_q + {{2{column3_delay_q[1][32]}}, column3_delay_q[1]};
    end
  end

  assign sum_valid                           = stage_valid[STAGES-1];
  assign {sum_first, sum_symbol, sum_layer} = stage_control[STAGES-1];
  assign sum_i                               = link3_i;
  assign sum_q                               = link3_q;

endmodule
