// Leading-zero count of the raw sum

module qpa_add_lzc (
  input  logic [116:0] value,
  output logic [6:0]   count
);

  logic [127:0] any   [8];
  logic [6:0]   zeros [8][128];

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      any[level] = '0;
      for (int group = 0; group < 128; group++) begin
        zeros[level][group] = '0;
      end
    end

    // Pad with ones below the value, so that a zero sum counts 117
    any[0] = {value, 11'h7ff};

    // Merge pairs of groups, the upper half first
    for (int level = 1; level < 8; level++) begin
      for (int group = 0; group < (128 >> level); group++) begin
        any[level][group] = any[level-1][2*group+1] | any[level-1][2*group];
        if (any[level-1][2*group+1]) begin
          zeros[level][group] = zeros[level-1][2*group+1];
        end else begin
          zeros[level][group] = zeros[level-1][2*group] | 7'(1 << (level - 1));
        end
      end
    end

    count = zeros[7][0];
  end

endmodule
