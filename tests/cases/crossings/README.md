# Crossing check case

`routed.log` holds the lines of a final timing analysis that
`scripts/check_crossings.py` reads, copied from the routing log of run fK
(`runs/pnr-3/record.md`). `make crossings-check` runs the check on it,
which must pass, and on two copies it writes into `build/crossings/`, which
must fail: one with the ctrl_clk to corr_clk delay raised from 7.45 to
8.45 ns, above the 8.33 ns bound of X9 and X11, and one with mon_clk
renamed to a clock the check does not know.
