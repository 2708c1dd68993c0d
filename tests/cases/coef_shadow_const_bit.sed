# fault: bit 6 of the second constant of set 0 reads 0 from the shadow set in a commit's cycle (the top's sign-off mutant survivor of release 2.0)
s/next_const\[j\]\[i\] = copy ? shadow_const\[j\]\[i\] : active_const\[j\]\[i\];/next_const[j][i] = copy ? (shadow_const[j][i] \& ~((j == 0 \&\& i == 1) ? 32'sd64 : 32'sd0)) : active_const[j][i];/
