// Age order and oldest-first grants

module age_order #(
  parameter int COUNT     = 17,
  parameter int RESOURCES = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [COUNT-1:0]                    touch,
  input  logic [RESOURCES-1:0][COUNT-1:0]     request,
  output logic [RESOURCES-1:0][COUNT-1:0]     grant
);

  localparam int PAIRS = COUNT * (COUNT - 1) / 2;

  // One bit per pair (i < j), set while i has waited longer than j
  logic [PAIRS-1:0] older;

  function automatic int pair(input int i, input int j);
    return i * COUNT - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Make every touched requester the youngest; lower index first among those touched together
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = i + 1; j < COUNT; j++) begin
        if (reset) begin
          older[pair(i, j)] <= 1'b1;
        end else if (touch[j]) begin
          older[pair(i, j)] <= 1'b1;
        end else if (touch[i]) begin
          older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Grant each resource to its oldest requester
  always_comb begin
    for (int r = 0; r < RESOURCES; r++) begin
      for (int i = 0; i < COUNT; i++) begin
        grant[r][i] = request[r][i];
        for (int j = 0; j < COUNT; j++) begin
          if (j < i) begin
            grant[r][i] = grant[r][i] & (!request[r][j] || !older[pair(j, i)]);
          end else if (j > i) begin
            grant[r][i] = grant[r][i] & (!request[r][j] || older[pair(i, j)]);
          end
        end
      end
    end
  end

endmodule
