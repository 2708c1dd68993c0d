# fault: the x terms are not cleared at x = 0, so every row continues from the last
s/^          if (row_start) begin$/          if (1'b0) begin/
