# fault: a row end leaves x as it is, so the flush after an early hgt_last starts inside the row
/^        if (row_end) begin$/{n;/^          x <= '0;$/d}
