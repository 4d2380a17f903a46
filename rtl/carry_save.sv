module carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] level [ROWS];
  logic [WIDTH-1:0] next_level [ROWS];
  int               height;
  int               next_height;

  // rows are taken three at a time into full adders until two remain
  always_comb begin
    level = rows;
    height = ROWS;
    while (height > 2) begin
      next_level = '{default: '0};
      next_height = 0;
      for (int r = 0; r + 2 < height; r += 3) begin
        next_level[next_height] = level[r] ^ level[r+1] ^ level[r+2];
        next_level[next_height+1] = ((level[r] & level[r+1]) | (level[r] & level[r+2]) | (level[r+1] & level[r+2])) << 1;
        next_height = next_height + 2;
      end
      for (int r = height - (height % 3); r < height; r++) begin
        next_level[next_height] = level[r];
        next_height = next_height + 1;
      end
      level = next_level;
      height = next_height;
    end
    sum = level[0];
    carry = (ROWS > 1) ? level[1] : '0;
  end

endmodule
