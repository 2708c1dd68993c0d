# fault: an abort in MARCH leaves aborted at 0, so the exit collects FAIL and raises DONE (release 2.0's notes took it for the top's sign-off survivor 7, which is another change)
# expect: abort in MARCH: done 1
/^        MARCH: begin$/,/^        end$/s/aborted <= 1'b1;/aborted <= 1'b0;/
