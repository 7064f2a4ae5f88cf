# Crossing check case

`routed.log` holds the lines of a final timing analysis that
`scripts/check_crossings.py` reads, copied from the routing log of run fK
(`runs/pnr-3/record.md`). `make crossings-check` runs the check on it,
which must pass, and on three copies it writes into `build/crossings/`,
which must fail. The first has the ctrl_clk to corr_clk delay raised from
7.45 to 8.45 ns, above the 8.33 ns bound of X9 and X11. The second has
mon_clk renamed to a clock the check does not know. The third has the
ctrl_clk to mon_clk delay raised from 1.53 to 13.53 ns, which is within one
62 MHz period but above the 12.9 ns bound that the fast end of mon_clk sets.
