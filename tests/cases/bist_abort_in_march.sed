# fault: an abort in MARCH leaves aborted at 0, so the exit collects FAIL and raises DONE (the top's sign-off mutant survivor 7)
# expect: abort in MARCH: done 1
/^        MARCH: begin$/,/^        end$/s/aborted <= 1'b1;/aborted <= 1'b0;/
