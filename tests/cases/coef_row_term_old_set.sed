# fault: a strip's first pixel loads the row terms from the active sets, not the sets in force after its edge
s/term_row\[j\]\[i\] <= 33'(next_const\[j\]\[i\]);/term_row[j][i] <= 33'(active_const[j][i]);/
