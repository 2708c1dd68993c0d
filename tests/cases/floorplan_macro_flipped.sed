# input: def
# expect: orientation: u_bank_e1.u_sram is N, expected MX (FS)
/^ *- u_bank_e1\.u_sram /s/) FS ;$/) N ;/
