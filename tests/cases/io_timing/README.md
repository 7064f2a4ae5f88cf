# Input pin check case

`io_paths.json` is the pin path file that `scripts/io_paths.py` wrote in the
routing run q1-s3 (`runs/pnr-6/record.md`), and `report.json` holds the
critical paths from asynchronous starts of that run's nextpnr report.
`make io-timing-check` runs `scripts/io_timing.py` on them and on copies it
writes into `build/io_timing/`, and checks each verdict, as given in the
following table.

| Copy | Change | Expected |
|---|---|---|
| routed | none | QSPI and front-end setup pass, the three hold figures not found (nextpnr gives the global clock networks 0 ns) |
| slow_pin | qspi_io[2] reaches a register at 7.5 ns | QSPI setup fails on qspi_io[2] |
| missing_pin | fe_dn_d[7] removed | fails, pin not found |
| modelled | every clock's global network at 0.5 ns | every figure found and within its bound |
| late_clock | every clock's global network at 1.5 ns | front-end hold fails |
| through_logic | qspi_io[1] also drives a LUT | the pin takes the worst asynchronous path to qspi_sck (2.78 ns) |
| logic_no_path | as through_logic, with no critical path in the report | fails, path not found |
